`timescale 1ns/10ps

module scan_shift_tb;

  parameter int CHAINS = 8;

  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
  // Functional inputs are held low and both resets high, so only the chains move.
  qmv dut (
    .clk_core         (clk_core),
    .clk_ring         (clk_ring),
    .rst_core_n       (1'b1),
    .rst_ring_n       (1'b1),
    .rx0_valid        (1'b0),
    .rx0_desc         (384'd0),
    .rx0_ready        (),
    .rx1_valid        (1'b0),
    .rx1_desc         (384'd0),
    .rx1_ready        (),
    .vd0_valid        (),
    .vd0_data         (),
    .vd0_ready        (1'b0),
    .vd1_valid        (),
    .vd1_data         (),
    .vd1_ready        (1'b0),
    .tx_req_valid     (1'b0),
    .tx_req_path      (10'd0),
    .tx_req_len       (14'd0),
    .tx_req_chal_valid(1'b0),
    .tx_req_chal      (64'd0),
    .tx_req_ready     (),
    .tx_gnt_valid     (),
    .tx_gnt           (),
    .tx_gnt_retry     (),
    .tx_gnt_credit    (),
    .rtt_valid        (),
    .rtt_path         (),
    .ring_in_valid    (1'b0),
    .ring_in_data     (48'd0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT CYCLES
  // One stimulus line per 10 ns cycle: the clock that pulses, then scan_in with the
  // highest chain first. scan_out is written 1 ns before the rising edge.
  string             stimulus_path;
  string             response_path;
  string             clock_name;
  logic [CHAINS-1:0] bits;
  int                stimulus;
  int                response;
  int                fields;
  int                cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0)
      $fatal(1, "scan_shift_tb: cannot read %s", stimulus_path);
    response = $fopen(response_path, "w");
    if (response == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", response_path);

    cycles = 0;
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%s %b\n", clock_name, bits);
      if (fields != 2)
        break;
      #1 scan_in = bits;
      #3 $fwrite(response, "%b\n", scan_out);
      #1;
      if (clock_name == "clk_core")
        clk_core = 1'b1;
      else if (clock_name == "clk_ring")
        clk_ring = 1'b1;
      else
        $fatal(1, "scan_shift_tb: unknown clock %s in cycle %0d", clock_name, cycles);
      #5 clk_core = 1'b0;
      clk_ring = 1'b0;
      cycles++;
    end

    $fwrite(response, "cycles %0d\n", cycles);
    $fclose(response);
    $fclose(stimulus);
    $finish;
  end

endmodule
