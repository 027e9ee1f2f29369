// carries event pulses from a source clock to one pulse per event in the
// destination, through a Gray-coded event count
module fh_event_cross #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  // whole-chip reset only; a reset of the source domain alone stops its
  // events but leaves the count, so the destination sees no step back
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_event,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_event,
  // high in the cycle before each dst_event pulse, straight from the
  // synchronizer, for a register that takes a bus held behind the event
  output logic [WIDTH-1:0] dst_arriving
);

  logic count_rst_n;

  cell_reset_sync u_count_reset (
    .clk      (src_clk),
    .rst_n_in (src_rst_n),
    .rst_n_out(count_rst_n)
  );

  // After a destination reset the synchronizer holds its reset value for two
  // edges, so the count seen is taken as already counted until the third.
  logic [1:0] settle;

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) settle <= '0;
    else if (settle != 2'd3) settle <= settle + 1'b1;

  for (genvar i = 0; i < WIDTH; i++) begin : g_event
    logic [3:0] src_count;
    logic [3:0] src_gray;
    logic [3:0] dst_gray;
    logic [3:0] dst_seen;
    logic [3:0] dst_count;
    logic       behind;

    always_ff @(posedge src_clk or negedge count_rst_n) begin
      if (!count_rst_n) begin
        src_count <= '0;
        src_gray <= '0;
      end else if (src_event[i]) begin
        src_count <= src_count + 1'b1;
        src_gray <= (src_count + 1'b1) ^ ((src_count + 1'b1) >> 1);
      end
    end

    cell_sync #(.WIDTH(4), .STAGES(2)) u_sync (
      .clk(dst_clk), .rst_n(dst_rst_n), .d(src_gray), .q(dst_gray)
    );

    assign dst_count = {dst_gray[3], ^dst_gray[3:2], ^dst_gray[3:1], ^dst_gray[3:0]};
    assign behind = dst_seen != dst_count;
    assign dst_arriving[i] = settle == 2'd3 && behind && dst_count - dst_seen <= 4'd8;

    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
      if (!dst_rst_n) begin
        dst_seen <= '0;
        dst_event[i] <= 1'b0;
      end else begin
        dst_event[i] <= dst_arriving[i];
        if (dst_arriving[i]) dst_seen <= dst_seen + 1'b1;
        else if (behind) dst_seen <= dst_count;
      end
    end
  end

endmodule
