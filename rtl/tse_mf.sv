// Matched filter

module tse_mf #(
  parameter int unsigned N_MAC = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               beat_valid,
  input  logic               beat_ping,
  input  logic [127:0]       beat_data,
  output logic               beat_take,
  input  logic               cfg_strobe,
  input  logic [8:0]         cfg_len,
  input  logic [4:0]         cfg_shift,
  input  logic [30:0]        cfg_threshold,
  input  logic [3:0]         cfg_echo_min,
  input  logic [3:0]         cfg_echo_max,
  input  logic [15:0]        cfg_spread,
  input  logic               win_req,
  input  logic [1:0]         win_sel,
  input  logic [8:0]         win_addr,
  input  logic               win_write,
  input  logic [31:0]        win_wdata,
  output logic               rep_ack,
  output logic [31:0]        rep_rdata,
  output logic               hist_enable [4],
  output logic               hist_write,
  output logic [8:0]         hist_addr [4],
  output logic [31:0]        hist_wdata [4],
  input  logic [31:0]        hist_rdata [4],
  output logic               rep_enable,
  output logic               rep_write,
  output logic [8:0]         rep_addr,
  output logic [31:0]        rep_wdata,
  input  logic [31:0]        rep_rdata_raw,
  output logic               res_valid,
  output logic               res_ping,
  output logic [17:0]        res_index,
  output logic [4:0]         res_shift,
  output logic [30:0]        res_threshold,
  output logic [3:0]         res_echo_min,
  output logic [3:0]         res_echo_max,
  output logic [15:0]        res_spread,
  output logic signed [39:0] res_acc_i [4],
  output logic signed [39:0] res_acc_q [4]
);

  localparam int unsigned MAX_LEN = 112 * N_MAC;

  // The angle unit takes up to about 130 cycles per sample and has no stall
  // input, so results are spaced by at least this many cycles. Beats 480
  // cycles apart never meet the limit.
  localparam int unsigned RESULT_GAP = 160;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    DRAIN
  } state_t;

  typedef struct packed {
    logic       active;
    logic [1:0] phase;
    logic       first;
    logic       last;
    logic [3:0] valid;
  } tap_tag_t;

  // Map lanes to quadrants and taps over the four cycles of a group
  function automatic int lane_quadrant(int lane, int phase);
    if (N_MAC == 1) begin
      return phase;
    end
    if (N_MAC == 2) begin
      return 2 * (phase % 2) + lane;
    end
    case (lane)
      0: return (phase == 3) ? 3 : 0;
      1: return (phase == 2) ? 3 : 1;
      default: return (phase == 1) ? 3 : 2;
    endcase
  endfunction

  function automatic int lane_slot(int lane, int phase);
    if (N_MAC == 1) begin
      return 0;
    end
    if (N_MAC == 2) begin
      return phase / 2;
    end
    case (lane)
      0: return (phase == 3) ? 2 : phase;
      1: return (phase == 0) ? 0 : ((phase == 3) ? 2 : 1);
      default: return (phase < 2) ? 0 : phase - 1;
    endcase
  endfunction

  function automatic logic used_in_phase(int quadrant, int phase);
    logic used;
    used = 1'b0;
    for (int lane = 0; lane < int'(N_MAC); lane++) begin
      if (lane_quadrant(lane, phase) == quadrant) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic int quadrant_slot(int quadrant, int phase);
    int slot;
    slot = 0;
    for (int lane = 0; lane < int'(N_MAC); lane++) begin
      if (lane_quadrant(lane, phase) == quadrant) begin
        slot = lane_slot(lane, phase);
      end
    end
    return slot;
  endfunction

  // Give the replica slot read in a phase, or -1
  function automatic int replica_slot(int phase);
    if (N_MAC == 1) begin
      return (phase == 0) ? 0 : -1;
    end
    if (N_MAC == 2) begin
      return (phase == 0) ? 0 : ((phase == 2) ? 1 : -1);
    end
    return (phase == 3) ? -1 : phase;
  endfunction

  function automatic int first_phase(int quadrant);
    if (N_MAC == 1) begin
      return quadrant;
    end
    if (N_MAC == 2) begin
      return quadrant / 2;
    end
    return (quadrant == 3) ? 1 : 0;
  endfunction

  function automatic int direct_lane(int quadrant);
    if (N_MAC == 1) begin
      return 0;
    end
    if (N_MAC == 2) begin
      return quadrant % 2;
    end
    return quadrant;
  endfunction

  state_t      state;
  logic        capture;
  logic [1:0]  phase;
  logic [8:0]  tap_base;
  logic [8:0]  history_base;
  logic [8:0]  write_pointer;
  logic [8:0]  length;
  logic [8:0]  lowest;
  logic [8:0]  depth;
  logic [8:0]  next_length;
  logic [8:0]  next_depth;
  logic [8:0]  next_lowest;
  logic        last_cycle;
  logic [3:0]  slot_valid;
  logic        quadrant_used [4];
  logic [1:0]  quadrant_tap [4];
  logic        replica_used;
  logic [1:0]  replica_tap;

  tap_tag_t    tag_address;
  tap_tag_t    tag_output;
  tap_tag_t    tag_read;
  tap_tag_t    tag_transport;
  tap_tag_t    tag_operand;
  tap_tag_t    tag_partial;
  tap_tag_t    tag_product;

  logic        datapath_enable;
  logic        datapath_clk;

  // Start a sample period
  assign capture = (state == IDLE) && beat_valid;
  assign beat_take = capture;

  always_comb begin
    next_length = length;
    if (beat_ping) begin
      next_length = (cfg_len > 9'(MAX_LEN)) ? 9'(MAX_LEN) : cfg_len;
    end
  end

  always_comb begin
    next_depth = (depth == 9'd511) ? depth : depth + 9'd1;
    if (beat_ping) begin
      next_depth = 9'd0;
    end
  end

  // Suppress taps below this index, which reach before the ping's first sample
  assign next_lowest = (next_length > next_depth) ? next_length - next_depth - 9'd1 : 9'd0;

  // Check the taps of the group being loaded
  always_comb begin
    slot_valid[3] = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      slot_valid[slot] = ((tap_base + 9'(slot)) < length) && ((tap_base + 9'(slot)) >= lowest);
    end
  end

  assign last_cycle = (phase == 2'd3) && ((tap_base + 9'(N_MAC)) >= length);

  always_comb begin
    replica_used = 1'b0;
    replica_tap = 2'd0;
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      quadrant_used[quadrant] = 1'b0;
      quadrant_tap[quadrant] = 2'd0;
    end
    for (int p = 0; p < 4; p++) begin
      if (phase == 2'(p)) begin
        replica_used = (replica_slot(p) >= 0);
        replica_tap = 2'(replica_slot(p));
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          quadrant_used[quadrant] = used_in_phase(quadrant, p);
          quadrant_tap[quadrant] = 2'(quadrant_slot(quadrant, p));
        end
      end
    end
  end

  // Sequence the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 2'd0;
      tap_base <= 9'd0;
      history_base <= 9'd0;
      write_pointer <= 9'd0;
      length <= 9'd0;
      lowest <= 9'd0;
      depth <= 9'd0;
      res_ping <= 1'b0;
      res_index <= 18'd0;
      res_shift <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= LOAD;
            phase <= 2'd0;
            tap_base <= 9'd0;
            history_base <= write_pointer - next_length + 9'd1;
            write_pointer <= write_pointer + 9'd1;
            length <= next_length;
            lowest <= next_lowest;
            depth <= next_depth;
            res_ping <= beat_ping;
            res_index <= beat_ping ? 18'd0 : res_index + 18'd1;
            if (beat_ping) begin
              res_shift <= (cfg_shift > 5'd16) ? 5'd16 : cfg_shift;
            end
          end
        end
        LOAD: begin
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            tap_base <= tap_base + 9'(N_MAC);
            history_base <= history_base + 9'(N_MAC);
          end
          if (last_cycle) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (res_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the history macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_write <= 1'b0;
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        hist_enable[quadrant] <= 1'b0;
        hist_addr[quadrant] <= 9'd0;
      end
    end else begin
      hist_write <= capture;
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        hist_enable[quadrant] <= capture || ((state == LOAD) && quadrant_used[quadrant]);
        if (capture) begin
          hist_addr[quadrant] <= write_pointer;
        end else if ((state == LOAD) && quadrant_used[quadrant]) begin
          hist_addr[quadrant] <= history_base + 9'(quadrant_tap[quadrant]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        hist_wdata[quadrant] <= beat_data[32 * quadrant +: 32];
      end
    end
  end

  // Carry the tap tags down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_address <= '0;
      tag_output <= '0;
      tag_read <= '0;
      tag_transport <= '0;
      tag_operand <= '0;
      tag_partial <= '0;
      tag_product <= '0;
    end else begin
      tag_address <= '0;
      if (state == LOAD) begin
        tag_address.active <= 1'b1;
        tag_address.phase <= phase;
        tag_address.first <= (tap_base == 9'd0);
        tag_address.last <= last_cycle;
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          tag_address.valid[quadrant] <= quadrant_used[quadrant] && slot_valid[quadrant_tap[quadrant]];
        end
      end
      tag_output <= tag_address;
      tag_read <= tag_output;
      tag_transport <= tag_read;
      tag_operand <= tag_transport;
      tag_partial <= tag_operand;
      tag_product <= tag_partial;
    end
  end

  // Serve replica windows outside the tap reads of a period
  logic window_start;
  logic window_access;
  logic window_output;
  logic window_rest;
  logic [23:0] replica_read;

  assign window_start = win_req && (win_sel == 2'd0) && (state != LOAD)
                        && !window_access && !window_output && !rep_ack && !window_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_access <= 1'b0;
      window_output <= 1'b0;
      rep_ack <= 1'b0;
      window_rest <= 1'b0;
      rep_enable <= 1'b0;
      rep_write <= 1'b0;
      rep_addr <= 9'd0;
    end else begin
      window_access <= window_start;
      window_output <= window_access;
      rep_ack <= window_output;
      window_rest <= rep_ack;
      if (window_start) begin
        rep_enable <= 1'b1;
        rep_write <= win_write;
        rep_addr <= win_addr;
      end else if ((state == LOAD) && replica_used) begin
        rep_enable <= 1'b1;
        rep_write <= 1'b0;
        rep_addr <= tap_base + 9'(replica_tap);
      end else begin
        rep_enable <= 1'b0;
        rep_write <= 1'b0;
      end
    end
  end

  // Replica words hold 24 bits, and the rest of the macro word is written as zero
  logic [23:0] replica_wdata;

  always_ff @(posedge clk) begin
    if (window_start) begin
      replica_wdata <= win_wdata[23:0];
    end
  end

  assign rep_wdata = {8'd0, replica_wdata};

  // Register the replica data, which is also the window read data
  always_ff @(posedge clk) begin
    replica_read <= rep_rdata_raw[23:0];
  end

  assign rep_rdata = {8'd0, replica_read};

  // Open the datapath clock one cycle ahead of each stage that loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= tag_address.active || tag_output.active || tag_read.active
                         || tag_transport.active || tag_operand.active || tag_partial.active
                         || ((N_MAC == 3) && tag_product.active);
    end
  end

  tse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Register the history data
  logic [31:0] hist_read [4];

  always_ff @(posedge datapath_clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      hist_read[quadrant] <= hist_rdata[quadrant];
    end
  end

  // Pick the lane samples, forcing suppressed taps to zero
  logic [31:0] lane_pick [N_MAC];
  logic [31:0] lane_sample [N_MAC];
  logic [23:0] tap_slot [N_MAC];
  logic        tap_load [N_MAC];

  always_comb begin
    for (int lane = 0; lane < int'(N_MAC); lane++) begin
      lane_pick[lane] = 32'd0;
      for (int p = 0; p < 4; p++) begin
        if ((tag_read.phase == 2'(p)) && tag_read.valid[lane_quadrant(lane, p)]) begin
          lane_pick[lane] = hist_read[lane_quadrant(lane, p)];
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < int'(N_MAC); slot++) begin
      tap_load[slot] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (tag_read.active && (tag_read.phase == 2'(p)) && (replica_slot(p) == slot)) begin
          tap_load[slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < int'(N_MAC); lane++) begin
      lane_sample[lane] <= lane_pick[lane];
    end
    for (int slot = 0; slot < int'(N_MAC); slot++) begin
      if (tap_load[slot]) begin
        tap_slot[slot] <= replica_read;
      end
    end
  end

  // Pick the lane taps
  logic [23:0] tap_pick [N_MAC];
  logic [31:0] operand_sample [N_MAC];
  logic [23:0] operand_tap [N_MAC];

  always_comb begin
    for (int lane = 0; lane < int'(N_MAC); lane++) begin
      tap_pick[lane] = 24'd0;
      for (int p = 0; p < 4; p++) begin
        if ((tag_transport.phase == 2'(p)) && tag_transport.valid[lane_quadrant(lane, p)]) begin
          tap_pick[lane] = tap_slot[lane_slot(lane, p)];
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < int'(N_MAC); lane++) begin
      operand_sample[lane] <= lane_sample[lane];
      operand_tap[lane] <= tap_pick[lane];
    end
  end

  // Multiply
  logic signed [28:0] lane_product_i [N_MAC];
  logic signed [28:0] lane_product_q [N_MAC];

  for (genvar lane = 0; lane < int'(N_MAC); lane++) begin : g_lane
    tse_cmac u_cmac (
      .clk       (datapath_clk),
      .sample_i  (operand_sample[lane][31:16]),
      .sample_q  (operand_sample[lane][15:0]),
      .tap_i     (operand_tap[lane][23:12]),
      .tap_q     (operand_tap[lane][11:0]),
      .product_i (lane_product_i[lane]),
      .product_q (lane_product_q[lane])
    );
  end

  // Route the products to the quadrant accumulators
  tap_tag_t           control_tag [4];
  logic signed [28:0] quadrant_product_i [4];
  logic signed [28:0] quadrant_product_q [4];
  logic               final_tap;

  for (genvar quadrant = 0; quadrant < 3; quadrant++) begin : g_direct
    assign control_tag[quadrant] = tag_partial;
    assign quadrant_product_i[quadrant] = lane_product_i[direct_lane(quadrant)];
    assign quadrant_product_q[quadrant] = lane_product_q[direct_lane(quadrant)];
  end

  if (N_MAC == 3) begin : g_align
    tap_tag_t           tag_align;
    logic signed [28:0] align_i;
    logic signed [28:0] align_q;

    // Quadrant 3 moves between lanes, so its product takes one more stage
    always_ff @(posedge datapath_clk) begin
      case (tag_product.phase)
        2'd1: begin
          align_i <= lane_product_i[2];
          align_q <= lane_product_q[2];
        end
        2'd2: begin
          align_i <= lane_product_i[1];
          align_q <= lane_product_q[1];
        end
        default: begin
          align_i <= lane_product_i[0];
          align_q <= lane_product_q[0];
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_align <= '0;
      end else begin
        tag_align <= tag_product;
      end
    end

    assign control_tag[3] = tag_product;
    assign quadrant_product_i[3] = align_i;
    assign quadrant_product_q[3] = align_q;
    assign final_tap = tag_align.active && tag_align.last;

    logic unused_align;

    assign unused_align = ^tag_align;
  end else begin : g_no_align
    assign control_tag[3] = tag_partial;
    assign quadrant_product_i[3] = lane_product_i[direct_lane(3)];
    assign quadrant_product_q[3] = lane_product_q[direct_lane(3)];
    assign final_tap = tag_product.active && tag_product.last;
  end

  // Decode the accumulator controls one stage ahead
  logic update [4];
  logic clear [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        update[quadrant] <= 1'b0;
        clear[quadrant] <= 1'b0;
      end
    end else begin
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        update[quadrant] <= 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (control_tag[quadrant].phase == 2'(p)) begin
            update[quadrant] <= control_tag[quadrant].active && used_in_phase(quadrant, p);
          end
        end
        clear[quadrant] <= control_tag[quadrant].first
                           && (control_tag[quadrant].phase == 2'(first_phase(quadrant)));
      end
    end
  end

  // Accumulate
  always_ff @(posedge datapath_clk) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (update[quadrant]) begin
        res_acc_i[quadrant] <= (clear[quadrant] ? 40'sd0 : res_acc_i[quadrant]) + 40'(quadrant_product_i[quadrant]);
        res_acc_q[quadrant] <= (clear[quadrant] ? 40'sd0 : res_acc_q[quadrant]) + 40'(quadrant_product_q[quadrant]);
      end
    end
  end

  // Hold the result back until the angle unit is free
  logic       result_wait;
  logic       gap_done;
  logic [7:0] gap;

  assign gap_done = (gap >= 8'(RESULT_GAP - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      result_wait <= 1'b0;
      gap <= 8'(RESULT_GAP - 1);
    end else begin
      res_valid <= (final_tap || result_wait) && gap_done;
      result_wait <= (final_tap || result_wait) && !gap_done;
      if (res_valid) begin
        gap <= 8'd1;
      end else if (!gap_done) begin
        gap <= gap + 8'd1;
      end
    end
  end

  // Put threshold, echo and spread in force
  logic pending;
  logic apply;

  assign apply = pending && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      res_threshold <= 31'h7FFFFFFF;
      res_echo_min <= 4'd1;
      res_echo_max <= 4'd15;
      res_spread <= 16'hFFFF;
    end else begin
      pending <= cfg_strobe || (pending && !apply);
      if (apply) begin
        res_threshold <= cfg_threshold;
        res_echo_min <= cfg_echo_min;
        res_echo_max <= cfg_echo_max;
        res_spread <= cfg_spread;
      end
    end
  end

  // Collect the bits the filter does not use
  logic unused_bits;

  assign unused_bits = ^{rep_rdata_raw[31:24], win_wdata[31:24], tag_product};

endmodule
