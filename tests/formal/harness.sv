// Spectrum unit feeding the correction, with every other input free
module header_wait_harness (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               head_valid,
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
  input  logic [31:0]        ring_rdata,
  input  logic [63:0]        work_rdata,
  input  logic               win_req,
  input  logic [1:0]         win_sel,
  input  logic [8:0]         win_addr,
  input  logic               win_high,
  input  logic               win_write,
  input  logic [31:0]        win_wdata,
  input  logic [63:0]        refgain_rdata,
  input  logic [63:0]        along_rdata,
  input  logic [63:0]        athwart_rdata,
  input  logic               tgt_ready
);
  logic rec_start, bin_valid, bin_ready;
  logic [31:0] rec_count; logic [17:0] rec_index; logic [30:0] rec_code;
  logic [15:0] rec_along, rec_athwart; logic [3:0] rec_length; logic [4:0] rec_shift;
  logic [2:0] rec_exponent; logic rec_clipped; logic [5:0] bin_k;
  logic signed [17:0] bin_i, bin_q;

  tse_fft u_fft (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .head_valid(head_valid), .head_pop(),
    .head_stale(head_stale), .head_count(head_count), .head_index(head_index), .head_code(head_code),
    .head_along(head_along), .head_athwart(head_athwart), .head_length(head_length), .head_shift(head_shift),
    .head_first(head_first), .head_last(head_last), .fft_ring_read(), .fft_ring_addr(), .ring_rdata(ring_rdata),
    .work_enable(), .work_write(), .work_addr(), .work_wdata(), .work_rdata(work_rdata),
    .rec_start(rec_start), .rec_count(rec_count), .rec_index(rec_index), .rec_code(rec_code),
    .rec_along(rec_along), .rec_athwart(rec_athwart), .rec_length(rec_length), .rec_shift(rec_shift),
    .rec_exponent(rec_exponent), .rec_clipped(rec_clipped), .bin_valid(bin_valid), .bin_ready(bin_ready),
    .bin_k(bin_k), .bin_i(bin_i), .bin_q(bin_q));

  tse_correct u_correct (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .rec_start(rec_start),
    .rec_count(rec_count), .rec_index(rec_index), .rec_code(rec_code), .rec_along(rec_along),
    .rec_athwart(rec_athwart), .rec_length(rec_length), .rec_shift(rec_shift), .rec_exponent(rec_exponent),
    .rec_clipped(rec_clipped), .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_k(bin_k), .bin_i(bin_i),
    .bin_q(bin_q), .win_req(win_req), .win_sel(win_sel), .win_addr(win_addr), .win_high(win_high),
    .win_write(win_write), .win_wdata(win_wdata), .tab_ack(), .tab_rdata(), .refgain_enable(),
    .refgain_write(), .refgain_addr(), .refgain_wdata(), .refgain_wmask(), .refgain_rdata(refgain_rdata),
    .along_enable(), .along_write(), .along_addr(), .along_wdata(), .along_wmask(), .along_rdata(along_rdata),
    .athwart_enable(), .athwart_write(), .athwart_addr(), .athwart_wdata(), .athwart_wmask(),
    .athwart_rdata(athwart_rdata), .tgt_valid(), .tgt_last(), .tgt_data(), .tgt_ready(tgt_ready),
    .record_event());

  // Start from a core reset
  logic first = 1'b1;
  always_ff @(posedge clk)
    first <= 1'b0;
  always_comb
    if (first)
      assume (!rst_n);

  // Headers never wait on bins of the record before
  always_comb
    if (!first)
      assert (!(u_correct.headers_left != 2'd0 && !u_correct.pipe_empty));

  // Strengthening for induction: no bin is in the pipeline during the
  // passes, and the correction's record and bin count follow the unload
  always_comb
    if (!first) begin
      assert (!(u_fft.state == 2'd2 && !u_correct.pipe_empty));
      assert (u_correct.record_open == (u_fft.state == 2'd3 && !rec_start));
      if (u_fft.state == 2'd3 && !rec_start)
        assert (u_correct.next_bin == u_fft.unload_k);
    end
endmodule

// Clock gate cell, passing the clock. No register in the cone of the
// assertions is on a gated clock.
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK;
endmodule
