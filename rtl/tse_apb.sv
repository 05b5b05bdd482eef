// APB slave and registers

module tse_apb #(
  parameter int unsigned N_MAC = 1
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        cfg_strobe,
  output logic        cfg_ready,
  output logic [8:0]  cfg_len,
  output logic [4:0]  cfg_shift,
  output logic [30:0] cfg_threshold,
  output logic [3:0]  cfg_echo_min,
  output logic [3:0]  cfg_echo_max,
  output logic [15:0] cfg_spread,
  output logic        win_req,
  output logic [1:0]  win_sel,
  output logic [8:0]  win_addr,
  output logic        win_high,
  output logic        win_write,
  output logic [31:0] win_wdata,
  input  logic        rep_ack,
  input  logic [31:0] rep_rdata,
  input  logic        tab_ack,
  input  logic [31:0] tab_rdata,
  input  logic        overrun_event,
  input  logic        sat_event,
  input  logic        ang_drop_event,
  input  logic        tgt_drop_event,
  input  logic        stale_event,
  input  logic        record_event
);

  localparam logic [31:0] BLOCK_ID = 32'h5453_4501;
  localparam logic [8:0] MAX_LENGTH = 9'(112 * N_MAC);

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_REPLICA_LEN = 4'h2;
  localparam logic [3:0] ADDR_SHIFT = 4'h3;
  localparam logic [3:0] ADDR_THRESHOLD = 4'h4;
  localparam logic [3:0] ADDR_ECHO = 4'h5;
  localparam logic [3:0] ADDR_SPREAD = 4'h6;
  localparam logic [3:0] ADDR_CAPABILITY = 4'h7;
  localparam logic [3:0] ADDR_OVERRUN = 4'h8;
  localparam logic [3:0] ADDR_SAT = 4'h9;
  localparam logic [3:0] ADDR_ANG_DROP = 4'hA;
  localparam logic [3:0] ADDR_TGT_DROP = 4'hB;
  localparam logic [3:0] ADDR_STALE = 4'hC;
  localparam logic [3:0] ADDR_RECORD = 4'hD;

  // Inputs left unread
  logic unused_inputs;
  assign unused_inputs = &{scan_en, paddr[1:0]};

  // Crossing signals to and from the core end
  logic        cfg_request;
  logic        cfg_acknowledge;
  logic [8:0]  bank_length;
  logic [4:0]  bank_shift;
  logic [30:0] bank_threshold;
  logic [3:0]  bank_echo_min;
  logic [3:0]  bank_echo_max;
  logic [15:0] bank_spread;
  logic        window_request;
  logic        window_acknowledge;
  logic        window_write;
  logic [1:0]  window_select;
  logic [8:0]  window_index;
  logic        window_half;
  logic [31:0] window_wdata;
  logic [31:0] window_rdata;
  logic        status_request;
  logic        status_acknowledge;
  logic [15:0] status_overrun;
  logic [15:0] status_saturated;
  logic [15:0] status_angle_drop;
  logic [15:0] status_target_drop;
  logic [15:0] status_stale;
  logic [15:0] status_record;

  tse_cdc u_cdc (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .apb_rst_n          (apb_rst_n),
    .cfg_request        (cfg_request),
    .cfg_acknowledge    (cfg_acknowledge),
    .bank_length        (bank_length),
    .bank_shift         (bank_shift),
    .bank_threshold     (bank_threshold),
    .bank_echo_min      (bank_echo_min),
    .bank_echo_max      (bank_echo_max),
    .bank_spread        (bank_spread),
    .cfg_strobe         (cfg_strobe),
    .cfg_ready          (cfg_ready),
    .cfg_len            (cfg_len),
    .cfg_shift          (cfg_shift),
    .cfg_threshold      (cfg_threshold),
    .cfg_echo_min       (cfg_echo_min),
    .cfg_echo_max       (cfg_echo_max),
    .cfg_spread         (cfg_spread),
    .window_request     (window_request),
    .window_acknowledge (window_acknowledge),
    .window_write       (window_write),
    .window_select      (window_select),
    .window_index       (window_index),
    .window_half        (window_half),
    .window_wdata       (window_wdata),
    .window_rdata       (window_rdata),
    .win_req            (win_req),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .win_high           (win_high),
    .win_write          (win_write),
    .win_wdata          (win_wdata),
    .rep_ack            (rep_ack),
    .rep_rdata          (rep_rdata),
    .tab_ack            (tab_ack),
    .tab_rdata          (tab_rdata),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_overrun     (status_overrun),
    .status_saturated   (status_saturated),
    .status_angle_drop  (status_angle_drop),
    .status_target_drop (status_target_drop),
    .status_stale       (status_stale),
    .status_record      (status_record),
    .overrun_event      (overrun_event),
    .sat_event          (sat_event),
    .ang_drop_event     (ang_drop_event),
    .tgt_drop_event     (tgt_drop_event),
    .stale_event        (stale_event),
    .record_event       (record_event)
  );

  // Core state in pclk
  logic core_up;
  logic core_ready_seen;

  tse_sync #(
    .RESET_VALUE (1)
  ) u_core_up_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  tse_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_ready),
    .q     (core_ready_seen)
  );

  // Acknowledges and requests from the core end
  logic cfg_acknowledge_seen;
  logic window_acknowledge_seen;
  logic status_request_seen;

  tse_sync u_cfg_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_acknowledge),
    .q     (cfg_acknowledge_seen)
  );

  tse_sync u_window_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (window_acknowledge),
    .q     (window_acknowledge_seen)
  );

  tse_sync u_status_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // A core reset clears its toggles at once, while core_up needs as long to
  // fall. Each toggle passes one more register, so the drop of core_up is
  // always seen first and the cleared toggle is never taken as an answer.
  logic cfg_acknowledge_late;
  logic window_acknowledge_late;
  logic status_request_late;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_acknowledge_late <= 1'b0;
      window_acknowledge_late <= 1'b0;
      status_request_late <= 1'b0;
    end else begin
      cfg_acknowledge_late <= cfg_acknowledge_seen;
      window_acknowledge_late <= window_acknowledge_seen;
      status_request_late <= status_request_seen;
    end
  end

  // Link to the core end
  // After an APB reset the core is treated as just out of reset, because a
  // core reset that ended during the APB reset can't be seen. Nothing is
  // sent until the synchronizers have filled, and the core end is used only
  // from 4 cycles after it is seen up.
  logic [1:0] settle_count;
  logic [2:0] core_up_count;
  logic       settled;
  logic       link;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_count <= 2'd0;
      core_up_count <= 3'd0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
      if (!core_up) begin
        core_up_count <= 3'd0;
      end else if (core_up_count != 3'd4) begin
        core_up_count <= core_up_count + 3'd1;
      end
    end
  end

  assign settled = settle_count == 2'd3;
  assign link = settled && core_up && core_up_count == 3'd4;

  // Transfer start and end
  // A transfer starts at its first selected cycle rather than at its setup
  // phase, because a master can begin while the reset synchronizer still
  // holds this unit. Such a transfer takes one wait state.
  logic active;
  logic start;
  logic finish;

  assign start = psel && !active;
  assign finish = psel && penable && pready;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // Address decode
  logic       is_register;
  logic       is_window;
  logic [1:0] select;
  logic [8:0] index;
  logic       half;

  always_comb begin
    is_register = paddr[15:6] == 10'd0 && paddr[5:2] <= ADDR_RECORD;
    is_window = 1'b1;
    select = 2'd0;
    index = paddr[10:2];
    half = 1'b0;
    if (paddr[15:11] == 5'b00010) begin
      select = 2'd0;
    end else if (paddr[15:9] == 7'b0010000) begin
      select = 2'd1;
      index = {3'd0, paddr[8:3]};
      half = paddr[2];
    end else if (paddr[15:12] == 4'b0100) begin
      select = 2'd2;
      index = paddr[11:3];
      half = paddr[2];
    end else if (paddr[15:12] == 4'b0110) begin
      select = 2'd3;
      index = paddr[11:3];
      half = paddr[2];
    end else begin
      is_window = 1'b0;
    end
  end

  // Registers
  logic [8:0]  replica_length;
  logic [4:0]  shift;
  logic [30:0] threshold;
  logic [3:0]  echo_min;
  logic [3:0]  echo_max;
  logic [15:0] spread;
  logic        reset_seen;
  logic        cfg_pending;
  logic        cfg_busy;
  logic [15:0] overrun_count;
  logic [15:0] sat_count;
  logic [15:0] ang_drop_count;
  logic [15:0] tgt_drop_count;
  logic [15:0] stale_count;
  logic [15:0] record_count;
  logic        register_write;
  logic        config_write;

  assign register_write = finish && pwrite && is_register;
  assign config_write = register_write && paddr[5:2] >= ADDR_REPLICA_LEN && paddr[5:2] <= ADDR_SPREAD;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      replica_length <= 9'd0;
      shift <= 5'd0;
      threshold <= 31'h7FFF_FFFF;
      echo_min <= 4'd1;
      echo_max <= 4'd15;
      spread <= 16'hFFFF;
    end else if (register_write) begin
      case (paddr[5:2])
        ADDR_REPLICA_LEN: replica_length <= pwdata[8:0];
        ADDR_SHIFT: shift <= pwdata[4:0];
        ADDR_THRESHOLD: threshold <= pwdata[30:0];
        ADDR_ECHO: begin
          echo_min <= pwdata[3:0];
          echo_max <= pwdata[11:8];
        end
        ADDR_SPREAD: spread <= pwdata[15:0];
        default: ;
      endcase
    end
  end

  // Set the sticky core reset bit while the core is in reset
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reset_seen <= 1'b1;
    end else if (!core_up) begin
      reset_seen <= 1'b1;
    end else if (register_write && paddr[5:2] == ADDR_STATUS && pwdata[0]) begin
      reset_seen <= 1'b0;
    end
  end

  // Read data
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    case (paddr[5:2])
      ADDR_ID: register_data = BLOCK_ID;
      ADDR_STATUS: register_data = {29'd0, cfg_pending || cfg_busy, link && core_ready_seen, reset_seen};
      ADDR_REPLICA_LEN: register_data = {23'd0, replica_length};
      ADDR_SHIFT: register_data = {27'd0, shift};
      ADDR_THRESHOLD: register_data = {1'b0, threshold};
      ADDR_ECHO: register_data = {20'd0, echo_max, 4'd0, echo_min};
      ADDR_SPREAD: register_data = {16'd0, spread};
      ADDR_CAPABILITY: register_data = {7'd0, MAX_LENGTH, 14'd0, 2'(N_MAC)};
      ADDR_OVERRUN: register_data = {16'd0, overrun_count};
      ADDR_SAT: register_data = {16'd0, sat_count};
      ADDR_ANG_DROP: register_data = {16'd0, ang_drop_count};
      ADDR_TGT_DROP: register_data = {16'd0, tgt_drop_count};
      ADDR_STALE: register_data = {16'd0, stale_count};
      ADDR_RECORD: register_data = {16'd0, record_count};
      default: register_data = 32'd0;
    endcase
    if (!is_register) begin
      register_data = 32'd0;
    end
  end

  // Configuration bank transfer
  logic cfg_send;

  assign cfg_busy = cfg_request != cfg_acknowledge_late;
  assign cfg_send = link && cfg_pending && !cfg_busy;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_pending <= 1'b1;
      cfg_request <= 1'b0;
    end else begin
      if (!link || config_write) begin
        cfg_pending <= 1'b1;
      end else if (cfg_send) begin
        cfg_pending <= 1'b0;
      end
      if (!link) begin
        cfg_request <= 1'b0;
      end else if (cfg_send) begin
        cfg_request <= !cfg_request;
      end
    end
  end

  // The bank has no reset, so that an APB reset never changes it under a capture
  always_ff @(posedge pclk) begin
    if (cfg_send) begin
      bank_length <= replica_length;
      bank_shift <= shift;
      bank_threshold <= threshold;
      bank_echo_min <= echo_min;
      bank_echo_max <= echo_max;
      bank_spread <= spread;
    end
  end

  // Memory window access
  logic window_wait;
  logic window_busy;
  logic window_start;
  logic window_refuse;
  logic window_end;
  logic window_abort;

  assign window_start = link && ((start && is_window) || window_wait);
  assign window_refuse = !link && settled && ((start && is_window) || window_wait);
  assign window_end = window_busy && link && window_acknowledge_late == window_request;
  assign window_abort = window_busy && !link;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      window_wait <= 1'b0;
      window_busy <= 1'b0;
      window_request <= 1'b0;
    end else begin
      if (start && is_window && !settled) begin
        window_wait <= 1'b1;
      end else if (settled) begin
        window_wait <= 1'b0;
      end
      if (window_start) begin
        window_busy <= 1'b1;
      end else if (window_end || window_abort) begin
        window_busy <= 1'b0;
      end
      if (!link) begin
        window_request <= 1'b0;
      end else if (window_start) begin
        window_request <= !window_request;
      end
    end
  end

  // Hold the access for the core end, without reset for the same reason as the bank
  always_ff @(posedge pclk) begin
    if (start && is_window) begin
      window_write <= pwrite;
      window_select <= select;
      window_index <= index;
      window_half <= half;
      window_wdata <= pwdata;
    end
  end

  // Completion
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      if (finish) begin
        pready <= 1'b0;
        pslverr <= 1'b0;
      end
      if (start && !is_window) begin
        pready <= 1'b1;
        pslverr <= !is_register;
        prdata <= register_data;
      end
      if (window_refuse || window_abort) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end
      if (window_end) begin
        pready <= 1'b1;
        pslverr <= 1'b0;
        prdata <= window_write ? 32'd0 : window_rdata;
      end
    end
  end

  // Status snapshot from the core end
  logic status_take;

  assign status_take = link && status_request_late != status_acknowledge;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (!link) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= !status_acknowledge;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      overrun_count <= 16'd0;
      sat_count <= 16'd0;
      ang_drop_count <= 16'd0;
      tgt_drop_count <= 16'd0;
      stale_count <= 16'd0;
      record_count <= 16'd0;
    end else if (!core_up) begin
      overrun_count <= 16'd0;
      sat_count <= 16'd0;
      ang_drop_count <= 16'd0;
      tgt_drop_count <= 16'd0;
      stale_count <= 16'd0;
      record_count <= 16'd0;
    end else if (status_take) begin
      overrun_count <= status_overrun;
      sat_count <= status_saturated;
      ang_drop_count <= status_angle_drop;
      tgt_drop_count <= status_target_drop;
      stale_count <= status_stale;
      record_count <= status_record;
    end
  end

endmodule
