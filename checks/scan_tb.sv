// Scan shift through every chain of the netlist, stimulus and trace by file.
module scan_tb;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  stimulus [0:65535];
  int           cycles;
  int           trace;
  string        stimulus_file;
  string        trace_file;

  ostuni_dmc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .req_valid       (1'b0),
    .req_ready       (),
    .req_cmd         ('0),
    .req_wdata       ('0),
    .rsp_valid       (),
    .rsp_ready       (1'b1),
    .rsp_tag         (),
    .rsp_status      (),
    .rsp_data        (),
    .mem_cmd_valid   (),
    .mem_cmd_ready   (1'b1),
    .mem_cmd_write   (),
    .mem_cmd_addr    (),
    .mem_cmd_stride  (),
    .mem_fill_valid  (1'b0),
    .mem_fill_ready  (),
    .mem_fill_data   ('0),
    .mem_wdata_valid (),
    .mem_wdata_ready (1'b1),
    .mem_wdata_data  (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // Drive at the falling edge, sample what the rising edge shifted
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_tb needs +stimulus=, +trace= and +cycles=");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stimulus[cycle];
      @(posedge clk);
      #1;
      $fwrite(trace, "%h\n", scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
