// Bench configurations for other lane counts

config tse_nmac1;
  design tse_tb;
  instance tse_tb.dut use #(.N_MAC(1));
endconfig

config tse_nmac2;
  design tse_tb;
  instance tse_tb.dut use #(.N_MAC(2));
endconfig

config tse_nmac3;
  design tse_tb;
  instance tse_tb.dut use #(.N_MAC(3));
endconfig
