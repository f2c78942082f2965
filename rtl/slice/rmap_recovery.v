// =============================================================================
// rmap_recovery.v
// Drain and FLUSH after an uncorrectable error
// =============================================================================

module rmap_recovery (
  input  wire clk,
  input  wire rst_n,

  input  wire index_error,
  input  wire walker_error,
  input  wire flush_carried,
  input  wire flush_op_taken,

  input  wire pipeline_empty,
  input  wire queues_empty,
  input  wire clearing,

  output reg  draining,
  output wire drain_next,
  output reg  flush_op_pending,
  output reg  flush_pushed,
  output reg  walker_kill,
  output wire clear_start
);

  // An index error puts the FLUSH on the command that met it. A record or
  // chain error is met by the walker, so every command from P4 back is
  // killed in the next cycle and the first of them carries the FLUSH. P1
  // issues a FLUSH of its own for an empty pipeline, and it is dropped
  // when a command ahead of it has carried the FLUSH.
  wire start;
  wire done;

  assign start       = ~draining & ~clearing & (index_error | walker_error);
  assign done        = draining & flush_pushed & ~flush_op_pending & pipeline_empty & queues_empty;
  assign drain_next  = start | (draining & ~done);
  assign clear_start = done;

  always @(posedge clk) begin
    if (!rst_n) begin
      draining         <= 1'b0;
      flush_op_pending <= 1'b0;
      flush_pushed     <= 1'b0;
      walker_kill      <= 1'b0;
    end else begin
      draining         <= drain_next;
      flush_op_pending <= (start & ~index_error) | (flush_op_pending & ~flush_op_taken & ~flush_carried);
      flush_pushed     <= (flush_pushed | flush_carried) & ~done;
      walker_kill      <= start & ~index_error;
    end
  end

endmodule
