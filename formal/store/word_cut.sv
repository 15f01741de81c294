// store macro cut to one word for the store proof
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic         watched;
  logic [7:0]   watch_word;
  logic [255:0] free_data;
  logic [255:0] word;
  logic         hit;

  store_free_constant #(1) u_watched (.value(watched));
  store_free_constant #(8) u_watch_word (.value(watch_word));
  store_free_sequence #(256) u_free_data (.value(free_data));

  // The harness ties watched and watch_word to the node under proof. Only that word is kept,
  // and every other read returns free data.
  always_ff @(posedge clk) begin
    if (ce_in && we_in && watched && addr_in == watch_word) begin
      word <= wd_in;
    end
    hit <= ce_in && !we_in && watched && addr_in == watch_word;
  end

  // A write clears hit, so while hit is set the word still holds what the read returned.
  assign rd_out = hit ? word : free_data;

endmodule
