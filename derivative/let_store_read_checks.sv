module let_store_read_checks (
  input logic clk,
  input logic rst_n,
  input logic loading,
  input logic load_accept,
  input logic issue,
  input logic payload_read
);

  int cycles = 0;
  int load_cycles = 0;
  int record_reads = 0;
  int payload_reads = 0;
  int failed = 0;

  // A pass starts only with no load in progress and no beat taken, and load_ready stays low while
  // it reads, so a record or payload read never meets a load. The store proof takes this as given.
  // An unknown read or load state out of reset is a failure, because it can hide either.
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles++;

      if ((loading | load_accept) === 1'b1) begin
        load_cycles++;
      end else if ((loading | load_accept) !== 1'b0) begin
        failed++;
        $error("store read check: load state unknown (loading %b, load_accept %b) at %0t", loading, load_accept, $realtime);
      end

      if (issue === 1'b1) begin
        record_reads++;
        assert ((loading | load_accept) === 1'b0)
        else begin
          failed++;
          $error("store read check: record read during a load (loading %b, load_accept %b) at %0t", loading, load_accept, $realtime);
        end
      end else if (issue !== 1'b0) begin
        failed++;
        $error("store read check: issue unknown at %0t", $realtime);
      end

      if (payload_read === 1'b1) begin
        payload_reads++;
        assert ((loading | load_accept) === 1'b0)
        else begin
          failed++;
          $error("store read check: payload read during a load (loading %b, load_accept %b) at %0t", loading, load_accept, $realtime);
        end
      end else if (payload_read !== 1'b0) begin
        failed++;
        $error("store read check: payload_read unknown at %0t", $realtime);
      end
    end
  end

  final begin
    $display("STORE READS %m: %0d cycles checked, %0d with a load, %0d record reads, %0d payload reads, %0d failed",
             cycles, load_cycles, record_reads, payload_reads, failed);
  end

endmodule

bind let_store let_store_read_checks u_read_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .loading     (loading),
  .load_accept (load_accept),
  .issue       (issue),
  .payload_read(payload_read)
);
