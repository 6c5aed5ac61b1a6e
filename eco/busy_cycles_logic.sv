// every input is a flop output (QN, hence the _n names) or an input port of the 1.0 netlist, so the
// gates are spliced in beside the old ones, which stay as they are
module dpc_eco_busy_cycles (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        core_reset_stage_n,
  input  logic        reg_reset_stage_n,
  input  logic        cross_reset_stage_n,
  input  logic        request_synced_n,
  input  logic        request_seen_n,
  input  logic        hold_we_n,
  input  logic [7:0]  hold_addr_n,
  input  logic        hold_wdata3_n,
  input  logic        status_busy_n,
  input  logic [31:0] read_hold_d,
  output logic [31:0] read_hold_eco_d
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_BUSY_CYCLES = 8'h08;
  localparam logic [1:0] REVISION_LOW = 2'b10;

  logic        core_rst;
  logic        reg_rst;
  logic        cross_rst;
  logic        acc_valid;
  logic [7:0]  acc_addr;
  logic        clear_counters;
  logic        read_load;
  logic        busy_read;
  logic        id_read;
  logic [31:0] busy_cycles;
  logic [31:0] busy_next;
  logic        busy_zero;

  // resets and access strobe, as dpc_reset_sync and dpc_reg_cdc form them
  assign core_rst = ~core_reset_stage_n | (test_mode & ~core_rst_n);
  assign reg_rst = ~reg_reset_stage_n | (test_mode & ~reg_rst_n);
  assign cross_rst = ~cross_reset_stage_n | (test_mode & reg_rst);
  assign acc_valid = (request_synced_n ^ request_seen_n) & ~core_rst & ~cross_rst;
  assign acc_addr = ~hold_addr_n;

  assign clear_counters = acc_valid & ~hold_we_n & (acc_addr == ADDR_CONTROL) & ~hold_wdata3_n;
  assign read_load = acc_valid & hold_we_n;
  assign busy_read = read_load & (acc_addr == ADDR_BUSY_CYCLES);
  assign id_read = read_load & (acc_addr == ADDR_ID);

  // count
  // the increment is formed apart from the reset and the clear, which act at the last gate, because
  // the clear decodes an address held in reg_clk and must not run down the carry chain
  assign busy_next = busy_cycles + 32'd1;
  assign busy_zero = core_rst | clear_counters;

  always_ff @(posedge clk) begin
    if (busy_zero)
      busy_cycles <= '0;
    else if (~status_busy_n)
      busy_cycles <= busy_next;
  end

  // read data: 1.0 returned zero at 0x08 and revision 0x01 in ID
  always_comb begin
    read_hold_eco_d = read_hold_d;
    if (busy_read)
      read_hold_eco_d = busy_cycles;
    else if (id_read)
      read_hold_eco_d[1:0] = REVISION_LOW;
  end

endmodule
