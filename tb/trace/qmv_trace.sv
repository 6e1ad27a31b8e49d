module qmv_trace;

  qmv_tb tb ();

  // Ports are written in mid-cycle, where inputs and flop outputs are both settled.
  int file = 0;

  initial begin
    string name;
    name = "workload.raw";
    void'($value$plusargs("trace_file=%s", name));
    file = $fopen(name, "w");
    if (file == 0)
      $fatal(1, "cannot open %s", name);
  end

  always @(negedge tb.clk_core) begin
    if (file != 0)
      $fwrite(file, "C %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
              tb.rst_core_n, tb.rx_valid_d[0], tb.rx_desc_d[0], tb.rx0_ready, tb.rx_valid_d[1], tb.rx_desc_d[1],
              tb.rx1_ready, tb.vd0_valid, tb.vd0_data, tb.vd_ready_d[0], tb.vd1_valid, tb.vd1_data, tb.vd_ready_d[1],
              tb.tx_req_valid, tb.tx_req_path, tb.tx_req_len, tb.tx_req_chal_valid, tb.tx_req_chal, tb.tx_req_ready,
              tb.tx_gnt_valid, tb.tx_gnt, tb.tx_gnt_retry, tb.tx_gnt_credit, tb.rtt_valid, tb.rtt_path);
  end

  always @(negedge tb.clk_ring) begin
    if (file != 0)
      $fwrite(file, "R %h %h %h %h %h\n", tb.rst_ring_n, tb.ring_in_valid, tb.ring_in_data, tb.ring_out_valid,
              tb.ring_out_data);
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule
