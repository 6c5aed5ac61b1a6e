`timescale 1ns/1ps

module idle_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 6;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // 909 ps as 454 ps high and 455 ps low, because half of 0.909 ns is not a whole picosecond
  initial
    forever begin
      #0.455 core_clk = 1'b1;
      #0.454 core_clk = 1'b0;
    end

  // the register clock starts out of phase with the core clock
  real reg_phase_ns = 1.3;
  initial begin
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    #(reg_phase_ns);
    forever #2.5 reg_clk = ~reg_clk;
  end

  // no command, no stream beat and no register request, with correct odd parity
  dpc_cluster dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (1'b0),
    .cmd_ready   (),
    .cmd_data    (64'd0),
    .cmd_parity  (8'hff),
    .cmd_chk     (),
    .rsp_valid   (),
    .rsp_ready   (1'b1),
    .rsp_data    (),
    .rsp_parity  (),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (),
    .reg_ack     (),
    .fill_tvalid (1'b0),
    .fill_tready (),
    .fill_tdata  (128'd0),
    .fill_tuser  (16'hffff),
    .fill_tlast  (1'b0),
    .fill_chk    (),
    .drain_tvalid(),
    .drain_tready(1'b1),
    .drain_tdata (),
    .drain_tuser (),
    .drain_tlast (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge core_clk)
    core_edges++;
  always @(posedge reg_clk)
    reg_edges++;

  int settle_cycles = 64;
  int window_cycles = 1100;
  string dump_file = "idle.vcd";
  int core_start;
  int reg_start;
  realtime window_start;

  initial begin
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("dump=%s", dump_file));

    // both resets together, held for the longer of the two minimum lengths
    wait (core_edges >= CORE_RESET_CYCLES && reg_edges >= REG_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("idle: resets released at %0.3f ns after %0d core_clk and %0d reg_clk edges",
             $realtime, core_edges, reg_edges);

    // the window opens and closes on a falling core_clk edge, clear of the register edges
    repeat (settle_cycles) @(negedge core_clk);
    core_start = core_edges;
    reg_start = reg_edges;
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    repeat (window_cycles) @(negedge core_clk);
    $display("idle: window from %0.3f to %0.3f ns, %0d core_clk and %0d reg_clk cycles, dumped to %s",
             window_start, $realtime, core_edges - core_start, reg_edges - reg_start, dump_file);
    $dumpflush;
    $finish;
  end

endmodule
