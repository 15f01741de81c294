module let_regs
  import let_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,

  // AHB-Lite slave
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,

  // control to the core
  output logic                     hold,
  output logic                     clear,

  // status handshake
  input  logic                     core_in_reset,
  output logic                     request,
  input  logic                     acknowledge,
  input  logic [SNAPSHOT_BITS-1:0] snapshot
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERRORS = 10'h003;
  localparam logic [9:0] WORD_PASSES = 10'h004;
  localparam logic [9:0] WORD_NODES_TESTED = 10'h005;
  localparam logic [9:0] WORD_FLITS_SENT = 10'h006;
  localparam logic [9:0] WORD_ISSUE_STALLS = 10'h007;

  logic                     phase_valid;
  logic                     phase_valid_next;
  logic [9:0]               phase_word;
  logic                     phase_write;
  logic                     phase_full_word;
  logic                     control_write;
  logic                     core_down;
  logic [SNAPSHOT_BITS-1:0] copy;
  logic                     copy_busy;
  logic                     copy_tree;
  logic                     copy_loading;
  logic [COUNT_BITS-1:0]    copy_count;
  logic [5:0]               copy_errors;
  logic [31:0]              copy_passes;
  logic [31:0]              copy_nodes_tested;
  logic [31:0]              copy_flits_sent;
  logic [31:0]              copy_issue_stalls;

  // address phase
  assign phase_valid_next = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : phase_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      phase_valid <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else begin
      phase_valid <= phase_valid_next;
      // a transfer taken before the bank is out of reset waits in its data phase
      ahb_hreadyout <= ~phase_valid_next | rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_word <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
      phase_full_word <= (ahb_hsize == 3'b010);
    end
  end

  // data phase
  assign control_write = phase_valid & ahb_hreadyout & phase_write & phase_full_word & (phase_word == WORD_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      clear <= 1'b0;
    end else if (control_write) begin
      hold <= ahb_hwdata[0];
      clear <= ahb_hwdata[1];
    end
  end

  // status copies, zero while the core is in reset
  // the reset flag is registered so that STATUS bit 3 rises with the clear of the copies
  always_ff @(posedge clk) begin
    core_down <= core_in_reset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || core_in_reset) begin
      request <= 1'b0;
      copy <= '0;
    end else if (request && acknowledge) begin
      request <= 1'b0;
      copy <= snapshot;
    end else if (!request && !acknowledge) begin
      request <= 1'b1;
    end
  end

  assign {copy_issue_stalls, copy_flits_sent, copy_nodes_tested, copy_passes, copy_errors, copy_count, copy_loading, copy_tree, copy_busy} = copy;

  always_comb begin
    case (phase_word)
      WORD_ID: ahb_hrdata = {24'h4C4554, 8'(LANES)};
      WORD_CONTROL: ahb_hrdata = {30'b0, clear, hold};
      WORD_STATUS: ahb_hrdata = {5'b0, copy_count, 12'b0, core_down, copy_loading, copy_tree, copy_busy};
      WORD_ERRORS: ahb_hrdata = {26'b0, copy_errors};
      WORD_PASSES: ahb_hrdata = copy_passes;
      WORD_NODES_TESTED: ahb_hrdata = copy_nodes_tested;
      WORD_FLITS_SENT: ahb_hrdata = copy_flits_sent;
      WORD_ISSUE_STALLS: ahb_hrdata = copy_issue_stalls;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
