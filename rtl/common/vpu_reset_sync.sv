// reset synchronizer, assertion and release both synchronous
module vpu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  // Neither flop has an asynchronous clear: a reset that falls just before an edge then reaches no SRAM-driving
  // register inside its setup window, at the cost of two cycles before the reset takes effect.
  logic meta_n;
  logic stable_n;

  always_ff @(posedge clk) begin
    meta_n <= async_reset_n;
    stable_n <= meta_n;
  end

  assign sync_reset_n = stable_n | scan_mode;

endmodule
