module let_store
  import let_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,

  // node load
  input  logic                    load_valid,
  input  logic                    load_last,
  input  logic [FLIT_BITS-1:0]    load_data,
  output logic                    load_ready,
  output logic                    load_accept,
  input  logic                    pass_busy_next,

  // walker reads
  input  logic                    issue,
  input  logic [ADDR_BITS-1:0]    issue_addr,
  output logic [RECORD_BITS-1:0]  record,

  // pack reads
  input  logic                    payload_read,
  input  logic [ADDR_BITS-1:0]    payload_addr,
  output logic                    payload_valid,
  output logic [PAYLOAD_BITS-1:0] payload,

  // tree state
  output logic                    loading,
  output logic                    tree_loaded,
  output logic [COUNT_BITS-1:0]   node_count
);

  localparam int BANKS = 4;

  logic [ADDR_BITS-1:0]    write_index;
  logic                    load_final;
  logic [ADDR_BITS-1:0]    record_addr;
  logic [BANKS-1:0]        record_enable;
  logic [ADDR_BITS-1:0]    payload_addr_q;
  logic [BANKS-1:0]        payload_enable;
  logic                    write_q;
  logic [FLIT_BITS-1:0]    write_data;
  logic                    record_read_valid;
  logic [1:0]              record_bank;
  logic                    payload_read_valid;
  logic [1:0]              payload_bank;
  logic [RECORD_BITS-1:0]  record_rdata [BANKS];
  logic [PAYLOAD_BITS-1:0] payload_rdata [BANKS];

  // load sequencing
  assign load_accept = load_valid & load_ready;
  assign load_final = load_last | (&write_index);
  assign tree_loaded = ~loading & (node_count != '0);

  // write_index is the address of the next beat, zero between loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      write_index <= '0;
      node_count <= '0;
    end else if (load_accept) begin
      loading <= ~load_final;
      write_index <= load_final ? '0 : write_index + 1'b1;
      node_count <= COUNT_BITS'(write_index) + 1'b1;
    end
  end

  // the ready output faces the port, so it takes the port reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= rst_n & ~pass_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      write_data <= load_data;
    end
  end

  // macro address registers
  always_ff @(posedge clk) begin
    record_addr <= load_accept ? write_index : issue_addr;
    payload_addr_q <= load_accept ? write_index : payload_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_enable <= '0;
      payload_enable <= '0;
      write_q <= 1'b0;
      record_read_valid <= 1'b0;
      payload_read_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        record_enable[bank] <= (load_accept | issue) & ((load_accept ? write_index[9:8] : issue_addr[9:8]) == bank[1:0]);
        payload_enable[bank] <= (load_accept | payload_read) & ((load_accept ? write_index[9:8] : payload_addr[9:8]) == bank[1:0]);
      end
      write_q <= load_accept;
      record_read_valid <= (|record_enable) & ~write_q;
      payload_read_valid <= (|payload_enable) & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    record_bank <= record_addr[9:8];
    payload_bank <= payload_addr_q[9:8];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    let_sram_256x128 u_record (
      .clk   (clk),
      .enable(record_enable[bank]),
      .write (write_q),
      .addr  (record_addr[7:0]),
      .wdata (write_data[RECORD_BITS-1:0]),
      .rdata (record_rdata[bank])
    );

    let_sram_256x128 u_payload (
      .clk   (clk),
      .enable(payload_enable[bank]),
      .write (write_q),
      .addr  (payload_addr_q[7:0]),
      .wdata (write_data[FLIT_BITS-1:RECORD_BITS]),
      .rdata (payload_rdata[bank])
    );
  end

  // bank mux and record register
  always_ff @(posedge clk) begin
    if (record_read_valid) begin
      record <= record_rdata[record_bank];
    end
  end

  assign payload_valid = payload_read_valid;
  assign payload = payload_rdata[payload_bank];

endmodule
