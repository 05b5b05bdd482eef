// Spectrum unit

module tse_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               head_valid,
  output logic               head_pop,
  input  logic               head_stale,
  input  logic [31:0]        head_count,
  input  logic [17:0]        head_index,
  input  logic [30:0]        head_code,
  input  logic [15:0]        head_along,
  input  logic [15:0]        head_athwart,
  input  logic [3:0]         head_length,
  input  logic [4:0]         head_shift,
  input  logic [6:0]         head_first,
  input  logic [6:0]         head_last,
  output logic               fft_ring_read,
  output logic [8:0]         fft_ring_addr,
  input  logic [31:0]        ring_rdata,
  output logic               work_enable,
  output logic               work_write,
  output logic [5:0]         work_addr,
  output logic [63:0]        work_wdata,
  input  logic [63:0]        work_rdata,
  output logic               rec_start,
  output logic [31:0]        rec_count,
  output logic [17:0]        rec_index,
  output logic [30:0]        rec_code,
  output logic [15:0]        rec_along,
  output logic [15:0]        rec_athwart,
  output logic [3:0]         rec_length,
  output logic [4:0]         rec_shift,
  output logic [2:0]         rec_exponent,
  output logic               rec_clipped,
  output logic               bin_valid,
  input  logic               bin_ready,
  output logic [5:0]         bin_k,
  output logic signed [17:0] bin_i,
  output logic signed [17:0] bin_q
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    PASS,
    UNLOAD
  } state_t;

  state_t     state;
  logic [1:0] pass;
  logic [7:0] tick;

  // Input and output of butterfly k of a pass
  function automatic logic [5:0] pass_address(input logic [1:0] number, input logic [3:0] k, input logic [1:0] m);
    logic [5:0] address;
    case (number)
      2'd0:    address = {m, k};
      2'd1:    address = {k[3:2], m, k[1:0]};
      default: address = {k, m};
    endcase
    return address;
  endfunction

  // C(e) = round(cos(2 pi e/64) 8192) in bits 27:14, S(e) = round(-sin(2 pi e/64) 8192) in bits 13:0
  function automatic logic [27:0] twiddle(input logic [5:0] e);
    logic [27:0] value;
    case (e)
      6'd1:    value = {14'sd8153, -14'sd803};
      6'd2:    value = {14'sd8035, -14'sd1598};
      6'd3:    value = {14'sd7839, -14'sd2378};
      6'd4:    value = {14'sd7568, -14'sd3135};
      6'd5:    value = {14'sd7225, -14'sd3862};
      6'd6:    value = {14'sd6811, -14'sd4551};
      6'd7:    value = {14'sd6333, -14'sd5197};
      6'd8:    value = {14'sd5793, -14'sd5793};
      6'd9:    value = {14'sd5197, -14'sd6333};
      6'd10:   value = {14'sd4551, -14'sd6811};
      6'd11:   value = {14'sd3862, -14'sd7225};
      6'd12:   value = {14'sd3135, -14'sd7568};
      6'd13:   value = {14'sd2378, -14'sd7839};
      6'd14:   value = {14'sd1598, -14'sd8035};
      6'd15:   value = {14'sd803, -14'sd8153};
      6'd16:   value = {14'sd0, -14'sd8192};
      6'd17:   value = {-14'sd803, -14'sd8153};
      6'd18:   value = {-14'sd1598, -14'sd8035};
      6'd19:   value = {-14'sd2378, -14'sd7839};
      6'd20:   value = {-14'sd3135, -14'sd7568};
      6'd21:   value = {-14'sd3862, -14'sd7225};
      6'd22:   value = {-14'sd4551, -14'sd6811};
      6'd23:   value = {-14'sd5197, -14'sd6333};
      6'd24:   value = {-14'sd5793, -14'sd5793};
      6'd25:   value = {-14'sd6333, -14'sd5197};
      6'd26:   value = {-14'sd6811, -14'sd4551};
      6'd27:   value = {-14'sd7225, -14'sd3862};
      6'd28:   value = {-14'sd7568, -14'sd3135};
      6'd29:   value = {-14'sd7839, -14'sd2378};
      6'd30:   value = {-14'sd8035, -14'sd1598};
      6'd31:   value = {-14'sd8153, -14'sd803};
      6'd32:   value = {-14'sd8192, 14'sd0};
      6'd33:   value = {-14'sd8153, 14'sd803};
      6'd34:   value = {-14'sd8035, 14'sd1598};
      6'd35:   value = {-14'sd7839, 14'sd2378};
      6'd36:   value = {-14'sd7568, 14'sd3135};
      6'd37:   value = {-14'sd7225, 14'sd3862};
      6'd38:   value = {-14'sd6811, 14'sd4551};
      6'd39:   value = {-14'sd6333, 14'sd5197};
      6'd40:   value = {-14'sd5793, 14'sd5793};
      6'd41:   value = {-14'sd5197, 14'sd6333};
      6'd42:   value = {-14'sd4551, 14'sd6811};
      6'd43:   value = {-14'sd3862, 14'sd7225};
      6'd44:   value = {-14'sd3135, 14'sd7568};
      6'd45:   value = {-14'sd2378, 14'sd7839};
      default: value = {14'sd0, 14'sd0};
    endcase
    return value;
  endfunction

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    logic signed [17:0] result;
    if (value > 20'sd131071) begin
      result = 18'sd131071;
    end else if (value < -20'sd131072) begin
      result = -18'sd131072;
    end else begin
      result = value[17:0];
    end
    return result;
  endfunction

  function automatic logic [1:0] magnitude(input logic signed [17:0] value);
    logic [1:0] result;
    result[0] = (value >= 18'sd16384) || (value <= -18'sd16384);
    result[1] = (value >= 18'sd32768) || (value <= -18'sd32768);
    return result;
  endfunction

  // Datapath clock runs from a target's pop to the last unload read
  logic gated_clk;
  logic clock_on;

  tse_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Schedule
  logic       take;
  logic       load_write;
  logic [5:0] load_position;
  logic       pass_read;
  logic [7:0] capture_tick;
  logic       capture;
  logic       butterfly;
  logic [7:0] output_tick;
  logic       output_slot;
  logic [5:0] exponent;
  logic       unload_read;
  logic [6:0] unload_k;
  logic       unload_valid [2];
  logic [35:0] write_word;

  assign head_pop = (state == IDLE) && head_valid;
  assign take = head_pop && !head_stale;

  assign load_write = (state == LOAD) && (tick >= 8'd3);
  assign load_position = 6'(tick - 8'd3);

  assign pass_read = (state == PASS) && !tick[7] && !tick[2];
  assign capture_tick = tick - 8'd3;
  assign capture = (state == PASS) && (capture_tick < 8'd128) && !capture_tick[2];
  assign butterfly = (state == PASS) && (tick[2:0] == 3'd7) && (tick <= 8'd127);
  assign output_tick = tick - 8'd8;
  assign output_slot = (state == PASS) && (output_tick < 8'd128) && !output_tick[2];

  always_comb begin
    case (pass)
      2'd0:    exponent = {4'd0, output_tick[1:0]} * {2'd0, output_tick[6:3]};
      2'd1:    exponent = {{2'd0, output_tick[1:0]} * {2'd0, output_tick[4:3]}, 2'd0};
      default: exponent = 6'd0;
    endcase
  end

  // A bin is read once the correction takes its number; its value follows three cycles later
  assign bin_valid = (state == UNLOAD);
  assign bin_k = unload_k[5:0];
  assign unload_read = bin_valid && bin_ready;

  assign fft_ring_addr = rec_count[8:0] + 9'd480 + {3'd0, tick[5:0]};

  // Block exponent of the running pass
  logic [1:0] shift;
  logic [1:0] magnitude_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      tick <= '0;
      unload_k <= '0;
      rec_start <= 1'b0;
      shift <= '0;
      magnitude_seen <= '0;
      rec_exponent <= '0;
      clock_on <= 1'b0;
      fft_ring_read <= 1'b0;
    end else begin
      rec_start <= 1'b0;
      clock_on <= (state != IDLE) || take || unload_valid[0] || unload_valid[1];

      case (state)
        IDLE: begin
          if (take) begin
            tick <= '0;
            fft_ring_read <= 1'b1;
            state <= LOAD;
          end
        end

        // Ring reads at ticks 0 to 63, work writes at ticks 3 to 66
        LOAD: begin
          if (tick == 8'd63) begin
            fft_ring_read <= 1'b0;
          end
          if (tick == 8'd66) begin
            tick <= '0;
            pass <= 2'd0;
            state <= PASS;
          end else begin
            tick <= tick + 8'd1;
          end
        end

        PASS: begin
          if (tick != 8'd135) begin
            tick <= tick + 8'd1;
          end else if (pass != 2'd2) begin
            tick <= '0;
            pass <= pass + 2'd1;
          end else begin
            unload_k <= '0;
            rec_start <= 1'b1;
            state <= UNLOAD;
          end
        end

        UNLOAD: begin
          if (unload_read) begin
            unload_k <= unload_k + 7'd1;
            if (unload_k == 7'd63) begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Shift from the largest magnitude of the words just written
      if (take) begin
        magnitude_seen <= '0;
        rec_exponent <= '0;
      end else if (state == PASS && tick == 8'd2) begin
        shift <= magnitude_seen[1] ? 2'd2 : (magnitude_seen[0] ? 2'd1 : 2'd0);
        rec_exponent <= rec_exponent + (magnitude_seen[1] ? 3'd2 : (magnitude_seen[0] ? 3'd1 : 3'd0));
        magnitude_seen <= '0;
      end else if (work_enable && work_write) begin
        magnitude_seen <= magnitude_seen | magnitude(write_word[35:18]) | magnitude(write_word[17:0]);
      end
    end
  end

  // Target fields, taken from the head while idle
  logic [6:0] window_first;
  logic [6:0] window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_count <= '0;
      rec_index <= '0;
      rec_code <= '0;
      rec_along <= '0;
      rec_athwart <= '0;
      rec_length <= '0;
      rec_shift <= '0;
      rec_clipped <= 1'b0;
      window_first <= '0;
      window_last <= '0;
    end else if (state == IDLE) begin
      rec_count <= head_count;
      rec_index <= head_index;
      rec_code <= head_code;
      rec_along <= head_along;
      rec_athwart <= head_athwart;
      rec_length <= head_length;
      rec_shift <= head_shift;
      rec_clipped <= (head_first != 7'd0) || (head_last != 7'd63);
      window_first <= head_first;
      window_last <= head_last;
    end
  end

  // Read data registers
  logic [31:0] ring_word;
  logic [35:0] work_word;

  always_ff @(posedge gated_clk) begin
    ring_word <= ring_rdata;
  end

  // Reset because it drives the bin value out
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_word <= '0;
    end else begin
      work_word <= work_rdata[35:0];
    end
  end

  // Butterfly inputs, scaled by the pass shift
  logic signed [17:0] input_i [4];
  logic signed [17:0] input_q [4];

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      input_i[capture_tick[1:0]] <= $signed(work_word[35:18]) >>> shift;
      input_q[capture_tick[1:0]] <= $signed(work_word[17:0]) >>> shift;
    end
  end

  // Radix-4 butterfly
  logic signed [18:0] sum02_i;
  logic signed [18:0] sum02_q;
  logic signed [18:0] diff02_i;
  logic signed [18:0] diff02_q;
  logic signed [18:0] sum13_i;
  logic signed [18:0] sum13_q;
  logic signed [18:0] diff13_i;
  logic signed [18:0] diff13_q;
  logic signed [19:0] result_i [4];
  logic signed [19:0] result_q [4];
  logic signed [17:0] y_i [4];
  logic signed [17:0] y_q [4];

  assign sum02_i = 19'(input_i[0]) + 19'(input_i[2]);
  assign sum02_q = 19'(input_q[0]) + 19'(input_q[2]);
  assign diff02_i = 19'(input_i[0]) - 19'(input_i[2]);
  assign diff02_q = 19'(input_q[0]) - 19'(input_q[2]);
  assign sum13_i = 19'(input_i[1]) + 19'(input_i[3]);
  assign sum13_q = 19'(input_q[1]) + 19'(input_q[3]);
  assign diff13_i = 19'(input_i[1]) - 19'(input_i[3]);
  assign diff13_q = 19'(input_q[1]) - 19'(input_q[3]);

  assign result_i[0] = 20'(sum02_i) + 20'(sum13_i);
  assign result_q[0] = 20'(sum02_q) + 20'(sum13_q);
  assign result_i[1] = 20'(diff02_i) + 20'(diff13_q);
  assign result_q[1] = 20'(diff02_q) - 20'(diff13_i);
  assign result_i[2] = 20'(sum02_i) - 20'(sum13_i);
  assign result_q[2] = 20'(sum02_q) - 20'(sum13_q);
  assign result_i[3] = 20'(diff02_i) - 20'(diff13_q);
  assign result_q[3] = 20'(diff02_q) + 20'(diff13_i);

  // The shift keeps every butterfly sum within 18 bits, so the upper bits are dropped
  always_ff @(posedge gated_clk) begin
    if (butterfly) begin
      for (int q = 0; q < 4; q++) begin
        y_i[q] <= result_i[q][17:0];
        y_q[q] <= result_q[q][17:0];
      end
    end
  end

  // Twiddle lookup
  logic               twiddle_valid;
  logic               twiddle_bypass;
  logic [1:0]         twiddle_q;
  logic [5:0]         twiddle_addr;
  logic signed [13:0] twiddle_c;
  logic signed [13:0] twiddle_s;
  logic signed [17:0] factor_i;
  logic signed [17:0] factor_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_valid <= 1'b0;
      twiddle_bypass <= 1'b0;
      twiddle_q <= '0;
      twiddle_addr <= '0;
    end else begin
      twiddle_valid <= output_slot;
      twiddle_bypass <= (exponent == 6'd0);
      twiddle_q <= output_tick[1:0];
      twiddle_addr <= pass_address(pass, output_tick[6:3], output_tick[1:0]);
    end
  end

  always_ff @(posedge gated_clk) begin
    {twiddle_c, twiddle_s} <= twiddle(exponent);
    factor_i <= y_i[output_tick[1:0]];
    factor_q <= y_q[output_tick[1:0]];
  end

  // Multiply, first stage: half products
  logic               high_valid;
  logic               high_bypass;
  logic [1:0]         high_q;
  logic [5:0]         high_addr;
  logic signed [23:0] ic_high;
  logic signed [23:0] ic_low;
  logic signed [23:0] qs_high;
  logic signed [23:0] qs_low;
  logic signed [23:0] is_high;
  logic signed [23:0] is_low;
  logic signed [23:0] qc_high;
  logic signed [23:0] qc_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_bypass <= 1'b0;
      high_q <= '0;
      high_addr <= '0;
    end else begin
      high_valid <= twiddle_valid;
      high_bypass <= twiddle_bypass;
      high_q <= twiddle_q;
      high_addr <= twiddle_addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    ic_high <= $signed(factor_i[17:9]) * twiddle_c;
    ic_low <= $signed({1'b0, factor_i[8:0]}) * twiddle_c;
    qs_high <= $signed(factor_q[17:9]) * twiddle_s;
    qs_low <= $signed({1'b0, factor_q[8:0]}) * twiddle_s;
    is_high <= $signed(factor_i[17:9]) * twiddle_s;
    is_low <= $signed({1'b0, factor_i[8:0]}) * twiddle_s;
    qc_high <= $signed(factor_q[17:9]) * twiddle_c;
    qc_low <= $signed({1'b0, factor_q[8:0]}) * twiddle_c;
  end

  // Multiply, second stage: full products
  logic               full_valid;
  logic               full_bypass;
  logic [1:0]         full_q;
  logic [5:0]         full_addr;
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
      full_bypass <= 1'b0;
      full_q <= '0;
      full_addr <= '0;
    end else begin
      full_valid <= high_valid;
      full_bypass <= high_bypass;
      full_q <= high_q;
      full_addr <= high_addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_ic <= (32'(ic_high) <<< 9) + 32'(ic_low);
    product_qs <= (32'(qs_high) <<< 9) + 32'(qs_low);
    product_is <= (32'(is_high) <<< 9) + 32'(is_low);
    product_qc <= (32'(qc_high) <<< 9) + 32'(qc_low);
  end

  // Round
  logic               round_valid;
  logic               round_bypass;
  logic [1:0]         round_q;
  logic [5:0]         round_addr;
  logic signed [19:0] rotated_i;
  logic signed [19:0] rotated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_bypass <= 1'b0;
      round_q <= '0;
      round_addr <= '0;
    end else begin
      round_valid <= full_valid;
      round_bypass <= full_bypass;
      round_q <= full_q;
      round_addr <= full_addr;
    end
  end

  always_ff @(posedge gated_clk) begin
    rotated_i <= 20'((33'(product_ic) - 33'(product_qs) + 33'sd4096) >>> 13);
    rotated_q <= 20'((33'(product_is) + 33'(product_qc) + 33'sd4096) >>> 13);
  end

  // Saturate, or pass the butterfly output where the twiddle is 1
  logic signed [17:0] output_i;
  logic signed [17:0] output_q;

  always_comb begin
    if (round_bypass) begin
      output_i = y_i[round_q];
      output_q = y_q[round_q];
    end else begin
      output_i = saturate(rotated_i);
      output_q = saturate(rotated_q);
    end
  end

  // Load word: sign-extended ring word, or zero outside the ping
  logic        load_inside;
  logic [35:0] load_word;

  assign load_inside = ({1'b0, load_position} >= window_first) && ({1'b0, load_position} <= window_last);
  assign load_word = load_inside ? {{2{ring_word[31]}}, ring_word[31:16], {2{ring_word[15]}}, ring_word[15:0]} : 36'd0;

  // Work memory commands
  // A work word holds 36 bits, and the rest of the macro word is written as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_enable <= 1'b0;
      work_write <= 1'b0;
      work_addr <= '0;
      write_word <= '0;
    end else begin
      work_enable <= load_write || pass_read || round_valid || unload_read;
      work_write <= load_write || round_valid;
      if (load_write) begin
        work_addr <= load_position;
        write_word <= load_word;
      end else if (round_valid) begin
        work_addr <= round_addr;
        write_word <= {output_i, output_q};
      end else if (pass_read) begin
        work_addr <= pass_address(pass, tick[6:3], tick[1:0]);
      end else if (unload_read) begin
        work_addr <= {unload_k[1:0], unload_k[3:2], unload_k[5:4]};
      end
    end
  end

  assign work_wdata = {28'd0, write_word};

  // Unload reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_valid[0] <= 1'b0;
      unload_valid[1] <= 1'b0;
    end else begin
      unload_valid[0] <= unload_read;
      unload_valid[1] <= unload_valid[0];
    end
  end

  // Only the low 36 bits of a work word are ever set
  assert property (@(posedge clk) !(unload_valid[1] === 1'b1 && work_rdata[63:36] !== 28'd0));

  assign bin_i = work_word[35:18];
  assign bin_q = work_word[17:0];

endmodule
