// Correction and target stream

module tse_correct (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rec_start,
  input  logic [31:0]        rec_count,
  input  logic [17:0]        rec_index,
  input  logic [30:0]        rec_code,
  input  logic [15:0]        rec_along,
  input  logic [15:0]        rec_athwart,
  input  logic [3:0]         rec_length,
  input  logic [4:0]         rec_shift,
  input  logic [2:0]         rec_exponent,
  input  logic               rec_clipped,
  input  logic               bin_valid,
  output logic               bin_ready,
  input  logic [5:0]         bin_k,
  input  logic signed [17:0] bin_i,
  input  logic signed [17:0] bin_q,
  input  logic               win_req,
  input  logic [1:0]         win_sel,
  input  logic [8:0]         win_addr,
  input  logic               win_high,
  input  logic               win_write,
  input  logic [31:0]        win_wdata,
  output logic               tab_ack,
  output logic [31:0]        tab_rdata,
  output logic               refgain_enable,
  output logic               refgain_write,
  output logic [5:0]         refgain_addr,
  output logic [63:0]        refgain_wdata,
  output logic [63:0]        refgain_wmask,
  input  logic [63:0]        refgain_rdata,
  output logic               along_enable,
  output logic               along_write,
  output logic [8:0]         along_addr,
  output logic [63:0]        along_wdata,
  output logic [63:0]        along_wmask,
  input  logic [63:0]        along_rdata,
  output logic               athwart_enable,
  output logic               athwart_write,
  output logic [8:0]         athwart_addr,
  output logic [63:0]        athwart_wdata,
  output logic [63:0]        athwart_wmask,
  input  logic [63:0]        athwart_rdata,
  output logic               tgt_valid,
  output logic               tgt_last,
  output logic [63:0]        tgt_data,
  input  logic               tgt_ready,
  output logic               record_event
);

  localparam int STAGES = 14;
  localparam int BEATS = 4;

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value);
    logic signed [15:0] result;
    if (value > 33'sd32767) begin
      result = 16'sd32767;
    end else if (value < -33'sd32768) begin
      result = -16'sd32768;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // Corner values of a cell, interpolated along the angle
  function automatic logic signed [20:0] blend(input logic signed [15:0] low, input logic signed [15:0] high, input logic [3:0] fraction);
    return 21'(low) * $signed({1'b0, 5'd16 - {1'b0, fraction}}) + 21'(high) * $signed({2'b0, fraction});
  endfunction

  // Datapath clock runs while a record or a window access is under way
  logic gated_clk;
  logic clock_on;

  tse_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Record fields; angle cells count from -180 degrees
  logic [63:1] header_first;
  logic [15:0] record_along;
  logic [15:0] record_athwart;
  logic [30:0] record_code;
  logic [63:0] header_second;
  logic [4:0]  along_cell;
  logic [3:0]  along_fraction;
  logic [4:0]  athwart_cell;
  logic [3:0]  athwart_fraction;
  logic [5:0]  level_offset;

  always_ff @(posedge clk) begin
    if (rec_start) begin
      header_first <= {rec_count, rec_index, rec_length, rec_shift, rec_exponent, rec_clipped};
      record_along <= rec_along;
      record_athwart <= rec_athwart;
      record_code <= rec_code;
      level_offset <= {3'd0, rec_exponent} + 6'd10 + {1'b0, rec_shift};
    end
  end

  // Wire the zero header bit and the table cells from the stored fields
  assign header_second = {record_along, record_athwart, 1'b0, record_code};
  assign along_cell = {~record_along[15], record_along[14:11]};
  assign along_fraction = record_along[10:7];
  assign athwart_cell = {~record_athwart[15], record_athwart[14:11]};
  assign athwart_fraction = record_athwart[10:7];

  // Record control
  logic        record_open;
  logic [1:0]  headers_left;
  logic [6:0]  next_bin;
  logic [2:0]  beats_used;
  logic        pipe_valid [1:STAGES];
  logic        pipe_empty;
  logic        header_push;
  logic        beat_push;
  logic        accept;
  logic        claim;
  logic        release_beat;
  logic        window_take;
  logic        window_busy;
  logic        window_skip;
  logic        fifo_empty;
  logic        fifo_full;
  logic [2:0]  fifo_count;
  logic [64:0] fifo_word;

  always_comb begin
    pipe_empty = 1'b1;
    for (int i = 1; i <= STAGES; i++) begin
      if (pipe_valid[i]) begin
        pipe_empty = 1'b0;
      end
    end
  end

  // Header beats follow the last beat of the record before
  assign header_push = (headers_left != 2'd0) && pipe_empty && (beats_used < 3'(BEATS));

  // A beat slot is claimed by its first bin, so the pipeline never stalls
  assign bin_ready = record_open && (headers_left == 2'd0) && !window_take && ((next_bin[1:0] != 2'd0) || (beats_used < 3'(BEATS)));
  assign accept = bin_valid && bin_ready;
  assign claim = header_push || (accept && next_bin[1:0] == 2'd0);
  assign release_beat = tgt_ready && !fifo_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      headers_left <= '0;
      next_bin <= '0;
      beats_used <= '0;
      clock_on <= 1'b0;
      record_event <= 1'b0;
    end else begin
      if (rec_start) begin
        record_open <= 1'b1;
        headers_left <= 2'd2;
        next_bin <= '0;
      end else begin
        if (header_push) begin
          headers_left <= headers_left - 2'd1;
        end
        if (accept) begin
          next_bin <= next_bin + 7'd1;
          if (next_bin == 7'd63) begin
            record_open <= 1'b0;
          end
        end
      end
      if (claim && !release_beat) begin
        beats_used <= beats_used + 3'd1;
      end else if (release_beat && !claim) begin
        beats_used <= beats_used - 3'd1;
      end
      clock_on <= record_open || rec_start || (headers_left != 2'd0) || !pipe_empty || window_take || window_busy;
      record_event <= release_beat && fifo_word[64];
    end
  end

  // Window accesses use the table slot of a bin kept out of the pipeline; the crossing holds the request fields until the acknowledge
  logic window_step [10];

  assign window_take = win_req && (win_sel != 2'd0) && !window_busy && !window_skip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy <= 1'b0;
      window_skip <= 1'b0;
      for (int i = 0; i < 10; i++) begin
        window_step[i] <= 1'b0;
      end
      tab_ack <= 1'b0;
    end else begin
      if (window_take) begin
        window_busy <= 1'b1;
      end else if (tab_ack) begin
        window_busy <= 1'b0;
      end
      window_skip <= tab_ack;
      window_step[0] <= window_take;
      for (int i = 1; i < 10; i++) begin
        window_step[i] <= window_step[i-1];
      end
      tab_ack <= window_step[9];
    end
  end

  // Bin number along the pipeline
  logic [5:0] pipe_bin [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= STAGES; i++) begin
        pipe_valid[i] <= 1'b0;
      end
    end else begin
      pipe_valid[1] <= accept;
      for (int i = 2; i <= STAGES; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    pipe_bin[1] <= bin_k;
    for (int i = 2; i <= STAGES; i++) begin
      pipe_bin[i] <= pipe_bin[i-1];
    end
  end

  // Table commands, seven cycles after the bin was taken
  // A window write sets one half of a table word, so each table keeps its
  // data word once and one mask bit for each half.
  logic        window_slot;
  logic [1:0]  window_halves;
  logic [31:0] refgain_data;
  logic [1:0]  refgain_halves;
  logic [31:0] along_data;
  logic [1:0]  along_halves;
  logic [31:0] athwart_data;
  logic [1:0]  athwart_halves;

  assign window_halves = {win_high, !win_high};
  assign window_slot = window_step[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refgain_enable <= 1'b0;
      refgain_write <= 1'b0;
      refgain_addr <= '0;
      refgain_data <= '0;
      refgain_halves <= '0;
      along_enable <= 1'b0;
      along_write <= 1'b0;
      along_addr <= '0;
      along_data <= '0;
      along_halves <= '0;
      athwart_enable <= 1'b0;
      athwart_write <= 1'b0;
      athwart_addr <= '0;
      athwart_data <= '0;
      athwart_halves <= '0;
    end else begin
      refgain_enable <= pipe_valid[7] || (window_slot && win_sel == 2'd1);
      along_enable <= pipe_valid[7] || (window_slot && win_sel == 2'd2);
      athwart_enable <= pipe_valid[7] || (window_slot && win_sel == 2'd3);
      refgain_write <= window_slot && win_write;
      along_write <= window_slot && win_write;
      athwart_write <= window_slot && win_write;
      if (pipe_valid[7]) begin
        refgain_addr <= pipe_bin[7];
        along_addr <= {pipe_bin[7][5:2], along_cell};
        athwart_addr <= {pipe_bin[7][5:2], athwart_cell};
      end else if (window_slot) begin
        refgain_addr <= win_addr[5:0];
        along_addr <= win_addr;
        athwart_addr <= win_addr;
      end
      if (window_slot) begin
        refgain_data <= win_wdata;
        refgain_halves <= window_halves;
        along_data <= win_wdata;
        along_halves <= window_halves;
        athwart_data <= win_wdata;
        athwart_halves <= window_halves;
      end
    end
  end

  assign refgain_wdata = {refgain_data, refgain_data};
  assign refgain_wmask = {{32{refgain_halves[1]}}, {32{refgain_halves[0]}}};
  assign along_wdata = {along_data, along_data};
  assign along_wmask = {{32{along_halves[1]}}, {32{along_halves[0]}}};
  assign athwart_wdata = {athwart_data, athwart_data};
  assign athwart_wmask = {{32{athwart_halves[1]}}, {32{athwart_halves[0]}}};

  // Table read data
  logic [63:0] refgain_word;
  logic [63:0] along_word;
  logic [63:0] athwart_word;

  always_ff @(posedge gated_clk) begin
    refgain_word <= refgain_rdata;
    along_word <= along_rdata;
    athwart_word <= athwart_rdata;
  end

  // Window read data
  logic [63:0] window_word;

  always_comb begin
    case (win_sel)
      2'd1:    window_word = refgain_word;
      2'd2:    window_word = along_word;
      default: window_word = athwart_word;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_rdata <= '0;
    end else if (window_step[9] && !win_write) begin
      tab_rdata <= win_high ? window_word[63:32] : window_word[31:0];
    end
  end

  // Stage 4: magnitudes of the bin value, which arrives three cycles after its number
  logic [17:0] magnitude_i;
  logic [17:0] magnitude_q;

  always_ff @(posedge gated_clk) begin
    magnitude_i <= bin_i[17] ? 18'(-bin_i) : bin_i;
    magnitude_q <= bin_q[17] ? 18'(-bin_q) : bin_q;
  end

  // Stage 5: squares in 9-bit pieces
  logic [16:0] high_high_i;
  logic [16:0] high_low_i;
  logic [17:0] low_low_i;
  logic [16:0] high_high_q;
  logic [16:0] high_low_q;
  logic [17:0] low_low_q;

  always_ff @(posedge gated_clk) begin
    high_high_i <= {8'd0, magnitude_i[17:9]} * {8'd0, magnitude_i[17:9]};
    high_low_i <= {8'd0, magnitude_i[17:9]} * {8'd0, magnitude_i[8:0]};
    low_low_i <= {9'd0, magnitude_i[8:0]} * {9'd0, magnitude_i[8:0]};
    high_high_q <= {8'd0, magnitude_q[17:9]} * {8'd0, magnitude_q[17:9]};
    high_low_q <= {8'd0, magnitude_q[17:9]} * {8'd0, magnitude_q[8:0]};
    low_low_q <= {9'd0, magnitude_q[8:0]} * {9'd0, magnitude_q[8:0]};
  end

  // Stage 6: squares; the outer pieces do not overlap
  logic [34:0] square_i;
  logic [34:0] square_q;

  always_ff @(posedge gated_clk) begin
    square_i <= {high_high_i, low_low_i} + ({18'd0, high_low_i} << 10);
    square_q <= {high_high_q, low_low_q} + ({18'd0, high_low_q} << 10);
  end

  // Stage 7: bin power
  logic [35:0] power;

  always_ff @(posedge gated_clk) begin
    power <= {1'b0, square_i} + {1'b0, square_q};
  end

  // Stages 8 to 11: logarithm
  logic [13:0] lg;

  tse_log2 u_log2 (
    .clk   (gated_clk),
    .power (power),
    .lg    (lg)
  );

  // Stage 11: reference plus gain, corners blended along the angle
  logic signed [32:0] refgain_11;
  logic signed [20:0] along_low_11;
  logic signed [20:0] along_high_11;
  logic signed [20:0] athwart_low_11;
  logic signed [20:0] athwart_high_11;

  always_ff @(posedge gated_clk) begin
    refgain_11 <= 33'($signed(refgain_word[63:32])) + 33'($signed(refgain_word[31:0]));
    along_low_11 <= blend(along_word[63:48], along_word[47:32], along_fraction);
    along_high_11 <= blend(along_word[31:16], along_word[15:0], along_fraction);
    athwart_low_11 <= blend(athwart_word[63:48], athwart_word[47:32], athwart_fraction);
    athwart_high_11 <= blend(athwart_word[31:16], athwart_word[15:0], athwart_fraction);
  end

  // Stage 12: logarithm with exponent and shift
  logic [15:0] scaled;

  always_ff @(posedge gated_clk) begin
    scaled <= {2'd0, lg} + {1'b0, level_offset, 9'd0};
  end

  // Stage 12: blended along the frequency
  logic signed [32:0] refgain_12;
  logic signed [17:0] along_comp;
  logic signed [17:0] athwart_comp;
  logic [2:0]         below;
  logic [2:0]         above;

  assign below = 3'd4 - {1'b0, pipe_bin[11][1:0]};
  assign above = {1'b0, pipe_bin[11][1:0]};

  always_ff @(posedge gated_clk) begin
    refgain_12 <= refgain_11;
    along_comp <= 18'((24'(along_low_11) * 24'($signed({1'b0, below})) + 24'(along_high_11) * 24'($signed({1'b0, above}))) >>> 6);
    athwart_comp <= 18'((24'(athwart_low_11) * 24'($signed({1'b0, below})) + 24'(athwart_high_11) * 24'($signed({1'b0, above}))) >>> 6);
  end

  // Stage 13: level in 1/256 dB
  logic [17:0] level;

  always_ff @(posedge gated_clk) begin
    level <= 18'(({10'd0, scaled} * 26'd771) >> 8);
  end

  // Stage 13: everything subtracted from the level
  logic signed [33:0] loss;

  always_ff @(posedge gated_clk) begin
    loss <= 34'(refgain_12) + 34'(along_comp) + 34'(athwart_comp);
  end

  // Stage 14: corrected bin level in 1/64 dB
  logic signed [34:0] excess;
  logic signed [15:0] level_out;

  assign excess = 35'({1'b0, level}) - 35'(loss);

  always_ff @(posedge gated_clk) begin
    level_out <= saturate(33'(excess >>> 2));
  end

  // Four bins to a beat
  logic [47:0] packed_levels;

  assign beat_push = pipe_valid[STAGES] && (pipe_bin[STAGES][1:0] == 2'd3);

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[STAGES]) begin
      if (pipe_bin[STAGES][1:0] == 2'd0) begin
        packed_levels[15:0] <= level_out;
      end
      if (pipe_bin[STAGES][1:0] == 2'd1) begin
        packed_levels[31:16] <= level_out;
      end
      if (pipe_bin[STAGES][1:0] == 2'd2) begin
        packed_levels[47:32] <= level_out;
      end
    end
  end

  // Output queue
  logic [64:0] push_word;

  assign push_word = header_push ? {1'b0, (headers_left == 2'd2) ? {header_first, 1'b0} : header_second} : {pipe_bin[STAGES] == 6'd63, level_out, packed_levels};

  tse_fifo #(
    .WIDTH (65),
    .DEPTH (BEATS)
  ) u_beats (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (header_push || beat_push),
    .push_data (push_word),
    .pop       (tgt_ready),
    .pop_data  (fifo_word),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // Claims keep the queue from overflowing; unknown values before the reset count as a pass
  assert property (@(posedge clk) !((header_push || beat_push) === 1'b1 && fifo_full === 1'b1));
  assert property (@(posedge clk) (fifo_count > beats_used) !== 1'b1);

  assign tgt_valid = !fifo_empty;
  assign tgt_last = !fifo_empty && fifo_word[64];
  assign tgt_data = fifo_empty ? 64'd0 : fifo_word[63:0];

endmodule
