// Angle unit

module tse_angle (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               res_valid,
  input  logic               res_ping,
  input  logic [17:0]        res_index,
  input  logic [4:0]         res_shift,
  input  logic [30:0]        res_threshold,
  input  logic [3:0]         res_echo_min,
  input  logic [3:0]         res_echo_max,
  input  logic [15:0]        res_spread,
  input  logic signed [39:0] res_acc_i [4],
  input  logic signed [39:0] res_acc_q [4],
  output logic               ang_valid,
  output logic               ang_ping,
  output logic [63:0]        ang_data,
  input  logic               ang_ready,
  output logic               smp_valid,
  output logic               smp_ping,
  output logic [17:0]        smp_index,
  output logic [30:0]        smp_code,
  output logic [15:0]        smp_along,
  output logic [15:0]        smp_athwart,
  output logic [31:0]        smp_ring,
  output logic [4:0]         smp_shift,
  output logic [30:0]        smp_threshold,
  output logic [3:0]         smp_echo_min,
  output logic [3:0]         smp_echo_max,
  output logic [15:0]        smp_spread,
  output logic               sat_event,
  output logic               ang_drop_event
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    ALONG,
    ALONG_WAIT,
    ATHWART,
    FINISH,
    EMIT,
    MARK
  } state_t;

  typedef enum logic [1:0] {
    TO_PHASE_I,
    TO_PHASE_Q,
    TO_POWER
  } target_t;

  typedef struct packed {
    logic    valid;
    logic    first;
    logic    last;
    logic    subtract;
    logic    high;
    target_t target;
  } op_tag_t;

  typedef struct packed {
    logic    valid;
    logic    last;
    target_t target;
  } result_tag_t;

  state_t  state;
  state_t  state_next;
  logic [3:0] count;
  logic    pipe_busy;
  logic    cordic_busy;
  logic    code_busy;
  logic    fifo_room;
  logic    drop_pending;
  logic    ping_pending;
  logic    datapath_on;
  logic    datapath_clk;

  // Sequence the sample
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (res_valid) begin
          state_next = SCALE;
        end
      end
      SCALE: begin
        if (count == 4'd8) begin
          state_next = ALONG;
        end
      end
      ALONG: begin
        if (count == 4'd7) begin
          state_next = ALONG_WAIT;
        end
      end
      ALONG_WAIT: begin
        if (!pipe_busy && !cordic_busy) begin
          state_next = ATHWART;
        end
      end
      ATHWART: begin
        if (count == 4'd11) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (!pipe_busy && !cordic_busy && !code_busy) begin
          state_next = EMIT;
        end
      end
      EMIT: begin
        state_next = (fifo_room && drop_pending) ? MARK : IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 4'd0;
      datapath_on <= 1'b0;
    end else begin
      state <= state_next;
      count <= ((state_next == state) && (state != IDLE)) ? count + 4'd1 : 4'd0;
      datapath_on <= (state_next == SCALE) || (state_next == ALONG) || (state_next == ALONG_WAIT)
                     || (state_next == ATHWART) || (state_next == FINISH);
    end
  end

  // Run the datapath clock from the cycle after res_valid to the end of FINISH
  tse_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Keep the sample fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ping <= 1'b0;
      smp_index <= 18'd0;
      smp_shift <= 5'd0;
      smp_threshold <= 31'd0;
      smp_echo_min <= 4'd0;
      smp_echo_max <= 4'd0;
      smp_spread <= 16'd0;
    end else if (res_valid && (state == IDLE)) begin
      smp_ping <= res_ping;
      smp_index <= res_index;
      smp_shift <= res_shift;
      smp_threshold <= res_threshold;
      smp_echo_min <= res_echo_min;
      smp_echo_max <= res_echo_max;
      smp_spread <= res_spread;
    end
  end

  // Scale one component per cycle
  // The filter leaves its accumulators unchanged for nine cycles after
  // res_valid, which covers the eight reads that follow it.
  logic               scale_step;
  logic               scale_part;
  logic [1:0]         scale_quadrant;
  logic signed [39:0] scale_pick;
  logic signed [39:0] scale_shifted;
  logic               scale_clamp;
  logic signed [23:0] scale_value;
  logic signed [23:0] scaled;
  logic               sat_any;

  assign scale_step = (state == SCALE) && !count[3];
  assign scale_part = count[0];
  assign scale_quadrant = count[2:1];
  assign scale_pick = scale_part ? res_acc_q[scale_quadrant] : res_acc_i[scale_quadrant];
  assign scale_shifted = scale_pick >>> smp_shift;
  assign scale_clamp = !((&scale_shifted[39:23]) || !(|scale_shifted[39:23]));

  always_comb begin
    scale_value = scale_shifted[23:0];
    if (scale_clamp) begin
      scale_value = scale_shifted[39] ? 24'sh800000 : 24'sh7FFFFF;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (scale_step) begin
      scaled <= scale_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_any <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      if (res_valid && (state == IDLE)) begin
        sat_any <= 1'b0;
      end else if (scale_step && scale_clamp) begin
        sat_any <= 1'b1;
      end
      sat_event <= (state == SCALE) && (count == 4'd8) && sat_any;
    end
  end

  // Build the sum and half beams as the components arrive
  logic               combine_step;
  logic               combine_part;
  logic [1:0]         combine_quadrant;
  logic signed [25:0] sum_next;
  logic signed [24:0] fore_aft_next;
  logic signed [24:0] port_starboard_next;
  logic signed [25:0] sum_beam [2];
  logic signed [24:0] fore_beam [2];
  logic signed [24:0] aft_beam [2];
  logic signed [24:0] port_beam [2];
  logic signed [24:0] starboard_beam [2];

  assign combine_step = (state == SCALE) && (count != 4'd0);
  assign combine_part = !count[0];
  assign combine_quadrant = 2'((count - 4'd1) >> 1);

  // Start fore and aft at quadrants 0 and 2, port and starboard at 0 and 1
  always_comb begin
    sum_next = ((combine_quadrant == 2'd0) ? 26'sd0 : sum_beam[combine_part]) + 26'(scaled);
    case (combine_quadrant)
      2'd1: fore_aft_next = fore_beam[combine_part] + 25'(scaled);
      2'd3: fore_aft_next = aft_beam[combine_part] + 25'(scaled);
      default: fore_aft_next = 25'(scaled);
    endcase
    case (combine_quadrant)
      2'd2: port_starboard_next = starboard_beam[combine_part] + 25'(scaled);
      2'd3: port_starboard_next = port_beam[combine_part] + 25'(scaled);
      default: port_starboard_next = 25'(scaled);
    endcase
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_beam[0] <= 26'sd0;
      sum_beam[1] <= 26'sd0;
    end else if (combine_step) begin
      sum_beam[combine_part] <= sum_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (combine_step) begin
      if (combine_quadrant[1]) begin
        aft_beam[combine_part] <= fore_aft_next;
      end else begin
        fore_beam[combine_part] <= fore_aft_next;
      end
      if (combine_quadrant == 2'd1 || combine_quadrant == 2'd2) begin
        starboard_beam[combine_part] <= port_starboard_next;
      end else begin
        port_beam[combine_part] <= port_starboard_next;
      end
    end
  end

  assign smp_ring = {sum_beam[0][25:10], sum_beam[1][25:10]};

  // Multiply by 13-bit halves of the second operand
  logic               issue;
  logic               job_power;
  logic               op_result;
  logic               op_term;
  logic               op_high;
  logic signed [25:0] pick_a;
  logic signed [25:0] pick_b;
  logic signed [25:0] cross_x [2];
  logic signed [25:0] cross_y [2];
  logic signed [25:0] operand_a;
  logic signed [13:0] operand_b;
  logic signed [39:0] partial;
  logic signed [52:0] accumulator;
  logic signed [52:0] addend;
  logic [4:0]         exponent;
  op_tag_t            tag_operand;
  op_tag_t            tag_partial;
  result_tag_t        tag_sum;

  assign issue = (state == ALONG) || (state == ATHWART);
  assign job_power = (state == ATHWART) && count[3];
  assign op_result = count[2];
  assign op_term = count[1];
  assign op_high = count[0];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      cross_x[part] = (state == ALONG) ? 26'(fore_beam[part]) : 26'(starboard_beam[part]);
      cross_y[part] = (state == ALONG) ? 26'(aft_beam[part]) : 26'(port_beam[part]);
    end
    if (job_power) begin
      pick_a = sum_beam[op_term];
      pick_b = sum_beam[op_term];
    end else begin
      pick_a = cross_x[op_result ^ op_term];
      pick_b = cross_y[op_term];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (issue) begin
      operand_a <= pick_a;
      operand_b <= op_high ? {pick_b[25], pick_b[25:13]} : {1'b0, pick_b[12:0]};
    end
    partial <= 40'(operand_a) * 40'(operand_b);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_operand <= '0;
      tag_partial <= '0;
      tag_sum <= '0;
    end else begin
      tag_operand.valid <= issue;
      tag_operand.first <= !op_term && !op_high;
      tag_operand.last <= op_term && op_high;
      tag_operand.subtract <= !job_power && op_result && op_term;
      tag_operand.high <= op_high;
      tag_operand.target <= job_power ? TO_POWER : (op_result ? TO_PHASE_Q : TO_PHASE_I);
      tag_partial <= tag_operand;
      tag_sum.valid <= tag_partial.valid;
      tag_sum.last <= tag_partial.last;
      tag_sum.target <= tag_partial.target;
    end
  end

  assign pipe_busy = tag_operand.valid || tag_partial.valid || tag_sum.valid;
  assign addend = tag_partial.high ? (53'(partial) <<< 13) : 53'(partial);

  // Accumulate, then shift the power down to its code
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 53'sd0;
      exponent <= 5'd0;
    end else if (tag_partial.valid) begin
      if (tag_partial.subtract) begin
        accumulator <= (tag_partial.first ? 53'sd0 : accumulator) - addend;
      end else begin
        accumulator <= (tag_partial.first ? 53'sd0 : accumulator) + addend;
      end
    end else if (tag_sum.valid && tag_sum.last && (tag_sum.target == TO_POWER)) begin
      exponent <= 5'd0;
    end else if (code_busy && (|accumulator[52:26])) begin
      accumulator <= accumulator >>> 1;
      exponent <= exponent + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_busy <= 1'b0;
    end else if (tag_sum.valid && tag_sum.last && (tag_sum.target == TO_POWER)) begin
      code_busy <= 1'b1;
    end else if (!(|accumulator[52:26])) begin
      code_busy <= 1'b0;
    end
  end

  assign smp_code = {exponent, accumulator[25:0]};

  // Find the phases
  logic        load_i;
  logic        load_q;
  logic [15:0] phase;

  assign load_i = tag_sum.valid && tag_sum.last && (tag_sum.target == TO_PHASE_I);
  assign load_q = tag_sum.valid && tag_sum.last && (tag_sum.target == TO_PHASE_Q);

  tse_cordic u_cordic (
    .clk    (datapath_clk),
    .rst_n  (rst_n),
    .load_i (load_i),
    .load_q (load_q),
    .value  (accumulator[50:0]),
    .busy   (cordic_busy),
    .angle  (phase)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_along <= 16'd0;
    end else if ((state == ALONG_WAIT) && (state_next == ATHWART)) begin
      smp_along <= phase;
    end
  end

  assign smp_athwart = phase;

  // Queue the angle stream
  // After a drop the next sample goes out only with its marker, so it needs
  // two free entries.
  logic        fifo_push;
  logic [64:0] fifo_push_data;
  logic [64:0] fifo_pop_data;
  logic        fifo_empty;
  logic        fifo_full;
  logic [2:0]  fifo_count;
  logic        ping_now;
  logic [63:0] sample_beat;
  logic [63:0] marker_beat;

  assign fifo_room = drop_pending ? (fifo_count <= 3'd2) : (fifo_count <= 3'd3);
  assign ping_now = ping_pending || smp_ping;
  assign sample_beat = {1'b0, smp_code, smp_along, smp_athwart};
  assign marker_beat = {1'b1, 45'd0, smp_index};

  always_comb begin
    fifo_push = 1'b0;
    fifo_push_data = {1'b0, sample_beat};
    if ((state == EMIT) && fifo_room) begin
      fifo_push = 1'b1;
      fifo_push_data = {ping_now, drop_pending ? marker_beat : sample_beat};
    end
    if (state == MARK) begin
      fifo_push = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      ping_pending <= 1'b0;
      ang_drop_event <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      ang_drop_event <= (state == EMIT) && !fifo_room;
      smp_valid <= (state == EMIT);
      if (state == EMIT) begin
        drop_pending <= !fifo_room;
        ping_pending <= !fifo_room && ping_now;
      end
    end
  end

  tse_fifo #(
    .WIDTH (65),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fifo_push),
    .push_data (fifo_push_data),
    .pop       (ang_ready),
    .pop_data  (fifo_pop_data),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  assign ang_valid = !fifo_empty;
  assign ang_ping = fifo_pop_data[64];
  assign ang_data = fifo_pop_data[63:0];

  // Collect the outputs the unit does not use
  logic unused_bits;

  assign unused_bits = fifo_full;

endmodule
