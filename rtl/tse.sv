// Split-beam target estimator

module tse #(
  parameter int unsigned N_MAC = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_ping,
  input  logic [127:0] in_data,
  output logic         ang_valid,
  output logic         ang_ping,
  output logic [63:0]  ang_data,
  input  logic         ang_ready,
  output logic         tgt_valid,
  output logic         tgt_last,
  output logic [63:0]  tgt_data,
  input  logic         tgt_ready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [15:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  tse_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  tse_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // Configuration bank in the core domain
  logic        cfg_strobe;
  logic        cfg_ready;
  logic [8:0]  cfg_len;
  logic [4:0]  cfg_shift;
  logic [30:0] cfg_threshold;
  logic [3:0]  cfg_echo_min;
  logic [3:0]  cfg_echo_max;
  logic [15:0] cfg_spread;

  // Memory window requests in the core domain
  logic        win_req;
  logic [1:0]  win_sel;
  logic [8:0]  win_addr;
  logic        win_high;
  logic        win_write;
  logic [31:0] win_wdata;
  logic        rep_ack;
  logic [31:0] rep_rdata;
  logic        tab_ack;
  logic [31:0] tab_rdata;

  // Counter events
  logic overrun_event;
  logic sat_event;
  logic ang_drop_event;
  logic tgt_drop_event;
  logic stale_event;
  logic record_event;

  // APB slave, registers and crossings
  tse_apb #(
    .N_MAC (N_MAC)
  ) u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .cfg_strobe     (cfg_strobe),
    .cfg_ready      (cfg_ready),
    .cfg_len        (cfg_len),
    .cfg_shift      (cfg_shift),
    .cfg_threshold  (cfg_threshold),
    .cfg_echo_min   (cfg_echo_min),
    .cfg_echo_max   (cfg_echo_max),
    .cfg_spread     (cfg_spread),
    .win_req        (win_req),
    .win_sel        (win_sel),
    .win_addr       (win_addr),
    .win_high       (win_high),
    .win_write      (win_write),
    .win_wdata      (win_wdata),
    .rep_ack        (rep_ack),
    .rep_rdata      (rep_rdata),
    .tab_ack        (tab_ack),
    .tab_rdata      (tab_rdata),
    .overrun_event  (overrun_event),
    .sat_event      (sat_event),
    .ang_drop_event (ang_drop_event),
    .tgt_drop_event (tgt_drop_event),
    .stale_event    (stale_event),
    .record_event   (record_event)
  );

  // Sample input
  logic         beat_valid;
  logic         beat_ping;
  logic [127:0] beat_data;
  logic         beat_take;

  tse_input u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (in_valid),
    .in_ping       (in_ping),
    .in_data       (in_data),
    .cfg_ready     (cfg_ready),
    .beat_valid    (beat_valid),
    .beat_ping     (beat_ping),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .overrun_event (overrun_event)
  );

  // History and replica memories
  logic        hist_enable [4];
  logic        hist_write;
  logic [8:0]  hist_addr [4];
  logic [31:0] hist_wdata [4];
  logic [31:0] hist_rdata [4];
  logic        rep_enable;
  logic        rep_write;
  logic [8:0]  rep_addr;
  logic [31:0] rep_wdata;
  logic [31:0] rep_rdata_raw;

  tse_sram_512x32 u_hist0 (
    .clk    (clk),
    .enable (hist_enable[0]),
    .write  (hist_write),
    .addr   (hist_addr[0]),
    .wdata  (hist_wdata[0]),
    .wmask  ({32{1'b1}}),
    .rdata  (hist_rdata[0])
  );

  tse_sram_512x32 u_hist1 (
    .clk    (clk),
    .enable (hist_enable[1]),
    .write  (hist_write),
    .addr   (hist_addr[1]),
    .wdata  (hist_wdata[1]),
    .wmask  ({32{1'b1}}),
    .rdata  (hist_rdata[1])
  );

  tse_sram_512x32 u_hist2 (
    .clk    (clk),
    .enable (hist_enable[2]),
    .write  (hist_write),
    .addr   (hist_addr[2]),
    .wdata  (hist_wdata[2]),
    .wmask  ({32{1'b1}}),
    .rdata  (hist_rdata[2])
  );

  tse_sram_512x32 u_hist3 (
    .clk    (clk),
    .enable (hist_enable[3]),
    .write  (hist_write),
    .addr   (hist_addr[3]),
    .wdata  (hist_wdata[3]),
    .wmask  ({32{1'b1}}),
    .rdata  (hist_rdata[3])
  );

  tse_sram_512x32 u_replica (
    .clk    (clk),
    .enable (rep_enable),
    .write  (rep_write),
    .addr   (rep_addr),
    .wdata  (rep_wdata),
    .wmask  ({32{1'b1}}),
    .rdata  (rep_rdata_raw)
  );

  // Matched filter
  logic              res_valid;
  logic              res_ping;
  logic [17:0]       res_index;
  logic [4:0]        res_shift;
  logic [30:0]       res_threshold;
  logic [3:0]        res_echo_min;
  logic [3:0]        res_echo_max;
  logic [15:0]       res_spread;
  logic signed [39:0] res_acc_i [4];
  logic signed [39:0] res_acc_q [4];

  tse_mf #(
    .N_MAC (N_MAC)
  ) u_mf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ping     (beat_ping),
    .beat_data     (beat_data),
    .beat_take     (beat_take),
    .cfg_strobe    (cfg_strobe),
    .cfg_len       (cfg_len),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .cfg_echo_min  (cfg_echo_min),
    .cfg_echo_max  (cfg_echo_max),
    .cfg_spread    (cfg_spread),
    .win_req       (win_req),
    .win_sel       (win_sel),
    .win_addr      (win_addr),
    .win_write     (win_write),
    .win_wdata     (win_wdata),
    .rep_ack       (rep_ack),
    .rep_rdata     (rep_rdata),
    .hist_enable   (hist_enable),
    .hist_write    (hist_write),
    .hist_addr     (hist_addr),
    .hist_wdata    (hist_wdata),
    .hist_rdata    (hist_rdata),
    .rep_enable    (rep_enable),
    .rep_write     (rep_write),
    .rep_addr      (rep_addr),
    .rep_wdata     (rep_wdata),
    .rep_rdata_raw (rep_rdata_raw),
    .res_valid     (res_valid),
    .res_ping      (res_ping),
    .res_index     (res_index),
    .res_shift     (res_shift),
    .res_threshold (res_threshold),
    .res_echo_min  (res_echo_min),
    .res_echo_max  (res_echo_max),
    .res_spread    (res_spread),
    .res_acc_i     (res_acc_i),
    .res_acc_q     (res_acc_q)
  );

  // Angle unit
  logic        smp_valid;
  logic        smp_ping;
  logic [17:0] smp_index;
  logic [30:0] smp_code;
  logic [15:0] smp_along;
  logic [15:0] smp_athwart;
  logic [31:0] smp_ring;
  logic [4:0]  smp_shift;
  logic [30:0] smp_threshold;
  logic [3:0]  smp_echo_min;
  logic [3:0]  smp_echo_max;
  logic [15:0] smp_spread;

  tse_angle u_angle (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_ping       (res_ping),
    .res_index      (res_index),
    .res_shift      (res_shift),
    .res_threshold  (res_threshold),
    .res_echo_min   (res_echo_min),
    .res_echo_max   (res_echo_max),
    .res_spread     (res_spread),
    .res_acc_i      (res_acc_i),
    .res_acc_q      (res_acc_q),
    .ang_valid      (ang_valid),
    .ang_ping       (ang_ping),
    .ang_data       (ang_data),
    .ang_ready      (ang_ready),
    .smp_valid      (smp_valid),
    .smp_ping       (smp_ping),
    .smp_index      (smp_index),
    .smp_code       (smp_code),
    .smp_along      (smp_along),
    .smp_athwart    (smp_athwart),
    .smp_ring       (smp_ring),
    .smp_shift      (smp_shift),
    .smp_threshold  (smp_threshold),
    .smp_echo_min   (smp_echo_min),
    .smp_echo_max   (smp_echo_max),
    .smp_spread     (smp_spread),
    .sat_event      (sat_event),
    .ang_drop_event (ang_drop_event)
  );

  // Ring of the sum beam
  logic        ring_enable;
  logic        ring_write;
  logic [8:0]  ring_addr;
  logic [31:0] ring_wdata;
  logic [31:0] ring_rdata;

  tse_sram_512x32 u_ring (
    .clk    (clk),
    .enable (ring_enable),
    .write  (ring_write),
    .addr   (ring_addr),
    .wdata  (ring_wdata),
    .wmask  ({32{1'b1}}),
    .rdata  (ring_rdata)
  );

  // Peak detector and target queue
  logic        head_valid;
  logic        head_pop;
  logic        head_stale;
  logic [31:0] head_count;
  logic [17:0] head_index;
  logic [30:0] head_code;
  logic [15:0] head_along;
  logic [15:0] head_athwart;
  logic [3:0]  head_length;
  logic [4:0]  head_shift;
  logic [6:0]  head_first;
  logic [6:0]  head_last;
  logic        fft_ring_read;
  logic [8:0]  fft_ring_addr;

  tse_peak u_peak (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_ping       (smp_ping),
    .smp_index      (smp_index),
    .smp_code       (smp_code),
    .smp_along      (smp_along),
    .smp_athwart    (smp_athwart),
    .smp_ring       (smp_ring),
    .smp_shift      (smp_shift),
    .smp_threshold  (smp_threshold),
    .smp_echo_min   (smp_echo_min),
    .smp_echo_max   (smp_echo_max),
    .smp_spread     (smp_spread),
    .ring_enable    (ring_enable),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .fft_ring_read  (fft_ring_read),
    .fft_ring_addr  (fft_ring_addr),
    .head_valid     (head_valid),
    .head_pop       (head_pop),
    .head_stale     (head_stale),
    .head_count     (head_count),
    .head_index     (head_index),
    .head_code      (head_code),
    .head_along     (head_along),
    .head_athwart   (head_athwart),
    .head_length    (head_length),
    .head_shift     (head_shift),
    .head_first     (head_first),
    .head_last      (head_last),
    .tgt_drop_event (tgt_drop_event),
    .stale_event    (stale_event)
  );

  // FFT work memory
  logic        work_enable;
  logic        work_write;
  logic [5:0]  work_addr;
  logic [63:0] work_wdata;
  logic [63:0] work_rdata;

  tse_sram_64x64 u_work (
    .clk    (clk),
    .enable (work_enable),
    .write  (work_write),
    .addr   (work_addr),
    .wdata  (work_wdata),
    .wmask  ({64{1'b1}}),
    .rdata  (work_rdata)
  );

  // Spectrum unit
  logic              bin_valid;
  logic              bin_ready;
  logic [5:0]        bin_k;
  logic signed [17:0] bin_i;
  logic signed [17:0] bin_q;
  logic              rec_start;
  logic [31:0]       rec_count;
  logic [17:0]       rec_index;
  logic [30:0]       rec_code;
  logic [15:0]       rec_along;
  logic [15:0]       rec_athwart;
  logic [3:0]        rec_length;
  logic [4:0]        rec_shift;
  logic [2:0]        rec_exponent;
  logic              rec_clipped;

  tse_fft u_fft (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .head_stale    (head_stale),
    .head_count    (head_count),
    .head_index    (head_index),
    .head_code     (head_code),
    .head_along    (head_along),
    .head_athwart  (head_athwart),
    .head_length   (head_length),
    .head_shift    (head_shift),
    .head_first    (head_first),
    .head_last     (head_last),
    .fft_ring_read (fft_ring_read),
    .fft_ring_addr (fft_ring_addr),
    .ring_rdata    (ring_rdata),
    .work_enable   (work_enable),
    .work_write    (work_write),
    .work_addr     (work_addr),
    .work_wdata    (work_wdata),
    .work_rdata    (work_rdata),
    .rec_start     (rec_start),
    .rec_count     (rec_count),
    .rec_index     (rec_index),
    .rec_code      (rec_code),
    .rec_along     (rec_along),
    .rec_athwart   (rec_athwart),
    .rec_length    (rec_length),
    .rec_shift     (rec_shift),
    .rec_exponent  (rec_exponent),
    .rec_clipped   (rec_clipped),
    .bin_valid     (bin_valid),
    .bin_ready     (bin_ready),
    .bin_k         (bin_k),
    .bin_i         (bin_i),
    .bin_q         (bin_q)
  );

  // Correction tables
  logic        refgain_enable;
  logic        refgain_write;
  logic [5:0]  refgain_addr;
  logic [63:0] refgain_wdata;
  logic [63:0] refgain_wmask;
  logic [63:0] refgain_rdata;
  logic        along_enable;
  logic        along_write;
  logic [8:0]  along_addr;
  logic [63:0] along_wdata;
  logic [63:0] along_wmask;
  logic [63:0] along_rdata;
  logic        athwart_enable;
  logic        athwart_write;
  logic [8:0]  athwart_addr;
  logic [63:0] athwart_wdata;
  logic [63:0] athwart_wmask;
  logic [63:0] athwart_rdata;

  tse_sram_64x64 u_refgain (
    .clk    (clk),
    .enable (refgain_enable),
    .write  (refgain_write),
    .addr   (refgain_addr),
    .wdata  (refgain_wdata),
    .wmask  (refgain_wmask),
    .rdata  (refgain_rdata)
  );

  tse_sram_512x64 u_beam_along (
    .clk    (clk),
    .enable (along_enable),
    .write  (along_write),
    .addr   (along_addr),
    .wdata  (along_wdata),
    .wmask  (along_wmask),
    .rdata  (along_rdata)
  );

  tse_sram_512x64 u_beam_athwart (
    .clk    (clk),
    .enable (athwart_enable),
    .write  (athwart_write),
    .addr   (athwart_addr),
    .wdata  (athwart_wdata),
    .wmask  (athwart_wmask),
    .rdata  (athwart_rdata)
  );

  // Correction and target stream
  tse_correct u_correct (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rec_start      (rec_start),
    .rec_count      (rec_count),
    .rec_index      (rec_index),
    .rec_code       (rec_code),
    .rec_along      (rec_along),
    .rec_athwart    (rec_athwart),
    .rec_length     (rec_length),
    .rec_shift      (rec_shift),
    .rec_exponent   (rec_exponent),
    .rec_clipped    (rec_clipped),
    .bin_valid      (bin_valid),
    .bin_ready      (bin_ready),
    .bin_k          (bin_k),
    .bin_i          (bin_i),
    .bin_q          (bin_q),
    .win_req        (win_req),
    .win_sel        (win_sel),
    .win_addr       (win_addr),
    .win_high       (win_high),
    .win_write      (win_write),
    .win_wdata      (win_wdata),
    .tab_ack        (tab_ack),
    .tab_rdata      (tab_rdata),
    .refgain_enable (refgain_enable),
    .refgain_write  (refgain_write),
    .refgain_addr   (refgain_addr),
    .refgain_wdata  (refgain_wdata),
    .refgain_wmask  (refgain_wmask),
    .refgain_rdata  (refgain_rdata),
    .along_enable   (along_enable),
    .along_write    (along_write),
    .along_addr     (along_addr),
    .along_wdata    (along_wdata),
    .along_wmask    (along_wmask),
    .along_rdata    (along_rdata),
    .athwart_enable (athwart_enable),
    .athwart_write  (athwart_write),
    .athwart_addr   (athwart_addr),
    .athwart_wdata  (athwart_wdata),
    .athwart_wmask  (athwart_wmask),
    .athwart_rdata  (athwart_rdata),
    .tgt_valid      (tgt_valid),
    .tgt_last       (tgt_last),
    .tgt_data       (tgt_data),
    .tgt_ready      (tgt_ready),
    .record_event   (record_event)
  );

endmodule
