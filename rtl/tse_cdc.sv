// Core end of the control crossings

module tse_cdc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_rst_n,
  input  logic        cfg_request,
  output logic        cfg_acknowledge,
  input  logic [8:0]  bank_length,
  input  logic [4:0]  bank_shift,
  input  logic [30:0] bank_threshold,
  input  logic [3:0]  bank_echo_min,
  input  logic [3:0]  bank_echo_max,
  input  logic [15:0] bank_spread,
  output logic        cfg_strobe,
  output logic        cfg_ready,
  output logic [8:0]  cfg_len,
  output logic [4:0]  cfg_shift,
  output logic [30:0] cfg_threshold,
  output logic [3:0]  cfg_echo_min,
  output logic [3:0]  cfg_echo_max,
  output logic [15:0] cfg_spread,
  input  logic        window_request,
  output logic        window_acknowledge,
  input  logic        window_write,
  input  logic [1:0]  window_select,
  input  logic [8:0]  window_index,
  input  logic        window_half,
  input  logic [31:0] window_wdata,
  output logic [31:0] window_rdata,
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
  output logic        status_request,
  input  logic        status_acknowledge,
  output logic [15:0] status_overrun,
  output logic [15:0] status_saturated,
  output logic [15:0] status_angle_drop,
  output logic [15:0] status_target_drop,
  output logic [15:0] status_stale,
  output logic [15:0] status_record,
  input  logic        overrun_event,
  input  logic        sat_event,
  input  logic        ang_drop_event,
  input  logic        tgt_drop_event,
  input  logic        stale_event,
  input  logic        record_event
);

  // APB state in clk
  logic apb_up;

  tse_sync u_apb_up_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_up)
  );

  // Requests and acknowledges from the pclk end
  logic cfg_request_seen;
  logic window_request_seen;
  logic status_acknowledge_seen;

  tse_sync u_cfg_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_seen)
  );

  tse_sync u_window_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (window_request),
    .q     (window_request_seen)
  );

  tse_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_seen)
  );

  // An APB reset clears the pclk toggles at once, while apb_up needs as long
  // to fall. Each toggle passes one more register, so the drop of apb_up is
  // always seen first and the cleared toggle is never taken as a request.
  logic cfg_request_late;
  logic window_request_late;
  logic status_acknowledge_late;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_request_late <= 1'b0;
      window_request_late <= 1'b0;
      status_acknowledge_late <= 1'b0;
    end else begin
      cfg_request_late <= cfg_request_seen;
      window_request_late <= window_request_seen;
      status_acknowledge_late <= status_acknowledge_seen;
    end
  end

  // Configuration capture
  logic cfg_take;

  assign cfg_take = apb_up && cfg_request_late != cfg_acknowledge;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_acknowledge <= 1'b0;
      cfg_strobe <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      cfg_strobe <= cfg_take;
      if (cfg_take) begin
        cfg_ready <= 1'b1;
      end
      if (!apb_up) begin
        cfg_acknowledge <= 1'b0;
      end else if (cfg_take) begin
        cfg_acknowledge <= !cfg_acknowledge;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_len <= 9'd0;
      cfg_shift <= 5'd0;
      cfg_threshold <= 31'h7FFF_FFFF;
      cfg_echo_min <= 4'd1;
      cfg_echo_max <= 4'd15;
      cfg_spread <= 16'hFFFF;
    end else if (cfg_take) begin
      cfg_len <= bank_length;
      cfg_shift <= bank_shift;
      cfg_threshold <= bank_threshold;
      cfg_echo_min <= bank_echo_min;
      cfg_echo_max <= bank_echo_max;
      cfg_spread <= bank_spread;
    end
  end

  // Memory window access
  // An access taken before an APB reset is still finished with the memory,
  // because the units may already have started it. Its answer is dropped.
  logic window_take;
  logic window_answer;
  logic window_orphan;

  assign window_take = apb_up && !win_req && window_request_late != window_acknowledge;
  assign window_answer = win_req && (win_sel == 2'd0 ? rep_ack : tab_ack);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_req <= 1'b0;
      win_sel <= 2'd0;
      win_addr <= 9'd0;
      win_high <= 1'b0;
      win_write <= 1'b0;
      win_wdata <= 32'd0;
    end else if (window_take) begin
      win_req <= 1'b1;
      win_sel <= window_select;
      win_addr <= window_index;
      win_high <= window_half;
      win_write <= window_write;
      win_wdata <= window_wdata;
    end else if (window_answer) begin
      win_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_orphan <= 1'b0;
      window_acknowledge <= 1'b0;
    end else begin
      if (!apb_up) begin
        window_orphan <= 1'b1;
      end else if (window_take) begin
        window_orphan <= 1'b0;
      end
      if (!apb_up) begin
        window_acknowledge <= 1'b0;
      end else if (window_answer && !window_orphan) begin
        window_acknowledge <= !window_acknowledge;
      end
    end
  end

  // Replica word above the tap
  logic [7:0] unused_replica_bits;
  assign unused_replica_bits = rep_rdata[31:24];

  // Hold the read data without reset, so that a core reset never changes it under a capture
  always_ff @(posedge clk) begin
    if (window_answer && !window_orphan) begin
      window_rdata <= win_sel == 2'd0 ? {8'd0, rep_rdata[23:0]} : tab_rdata;
    end
  end

  // Event counters
  logic [15:0] overrun_total;
  logic [15:0] saturated_total;
  logic [15:0] angle_drop_total;
  logic [15:0] target_drop_total;
  logic [15:0] stale_total;
  logic [15:0] record_total;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_total <= 16'd0;
      saturated_total <= 16'd0;
      angle_drop_total <= 16'd0;
      target_drop_total <= 16'd0;
      stale_total <= 16'd0;
      record_total <= 16'd0;
    end else begin
      if (overrun_event && overrun_total != 16'hFFFF) begin
        overrun_total <= overrun_total + 16'd1;
      end
      if (sat_event && saturated_total != 16'hFFFF) begin
        saturated_total <= saturated_total + 16'd1;
      end
      if (ang_drop_event && angle_drop_total != 16'hFFFF) begin
        angle_drop_total <= angle_drop_total + 16'd1;
      end
      if (tgt_drop_event && target_drop_total != 16'hFFFF) begin
        target_drop_total <= target_drop_total + 16'd1;
      end
      if (stale_event && stale_total != 16'hFFFF) begin
        stale_total <= stale_total + 16'd1;
      end
      if (record_event) begin
        record_total <= record_total + 16'd1;
      end
    end
  end

  // Status snapshot, sent again as soon as the last one is acknowledged
  logic status_send;

  assign status_send = apb_up && status_request == status_acknowledge_late;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (!apb_up) begin
      status_request <= 1'b0;
    end else if (status_send) begin
      status_request <= !status_request;
    end
  end

  always_ff @(posedge clk) begin
    if (status_send) begin
      status_overrun <= overrun_total;
      status_saturated <= saturated_total;
      status_angle_drop <= angle_drop_total;
      status_target_drop <= target_drop_total;
      status_stale <= stale_total;
      status_record <= record_total;
    end
  end

endmodule
