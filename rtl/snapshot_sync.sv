// Copy of a status word into another clock domain by request and acknowledge
module snapshot_sync #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  // The four-phase handshake keeps src_snapshot stable from the rising
  // acknowledge until the next rising request, so dst_data samples it only
  // while it cannot change. src_snapshot has no reset: a source reset must
  // not change it under the destination.
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] src_snapshot;

  // source side
  sync_2ff u_request_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge src_clk) begin
    if (request_seen && !acknowledge) begin
      src_snapshot <= src_data;
    end
  end

  // destination side
  sync_2ff u_acknowledge_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request <= 1'b0;
      dst_update <= 1'b0;
      dst_data <= '0;
    end else begin
      dst_update <= 1'b0;
      if (!request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        dst_update <= 1'b1;
        dst_data <= src_snapshot;
      end
    end
  end

endmodule
