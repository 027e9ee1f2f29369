module crossing_case (
  input  logic       a_clk,
  input  logic       a_rst_n,
  input  logic       b_clk,
  input  logic       b_rst_n,
  input  logic [7:0] a_data,
  input  logic       a_load,
  output logic [7:0] b_data,
  output logic [3:0] b_count,
  output logic       b_flag,
  output logic       b_alive,
  output logic       b_linked,
  output logic [1:0] b_faults,
  input  logic       ref_clk,
  input  logic [7:0] p_data,
  output logic       p_parity
);

  // source side
  logic [7:0] held;
  logic       toggle;
  logic [3:0] count;
  logic [3:0] count_gray;

  always_ff @(posedge a_clk or negedge a_rst_n)
    if (!a_rst_n) begin
      held <= '0;
      toggle <= 1'b0;
      count <= '0;
      count_gray <= '0;
    end else begin
      if (a_load) begin
        held <= a_data;
        toggle <= !toggle;
      end
      count <= count + 1'b1;
      count_gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
    end

  // destination side
  logic toggle_seen;
  logic toggle_last;

`ifdef LOGIC_AHEAD
  // two source registers combined ahead of the first stage
  cell_sync #(.WIDTH(1), .STAGES(2)) toggle_sync (
    .clk(b_clk), .rst_n(b_rst_n), .d(toggle ^ count[0]), .q(toggle_seen)
  );
`else
  cell_sync #(.WIDTH(1), .STAGES(2)) toggle_sync (
    .clk(b_clk), .rst_n(b_rst_n), .d(toggle), .q(toggle_seen)
  );
`endif

  cell_sync #(.WIDTH(4), .STAGES(2)) count_sync (
    .clk(b_clk), .rst_n(b_rst_n), .d(count_gray), .q(b_count)
  );

  always_ff @(posedge b_clk or negedge b_rst_n)
    if (!b_rst_n) begin
      toggle_last <= 1'b0;
      b_data <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) b_data <= held;
    end

  // reset request from the source clock
  logic b_reset;
  logic b_local_rst_n;

  always_ff @(posedge a_clk or negedge a_rst_n)
    if (!a_rst_n) b_reset <= 1'b0;
    else b_reset <= a_load && a_data == 8'hFF;

  cell_reset_sync b_reset_sync (
    .clk      (b_clk),
    .rst_n_in (b_rst_n & ~b_reset),
    .rst_n_out(b_local_rst_n)
  );

  // the unit's stage of the destination reset tree, cleared by the
  // synchronizer's request
  logic b_unit_rst_n;

  fh_reset_stage b_unit_stage (
    .clk(b_clk), .request_n(b_rst_n & ~b_reset), .rst_n_in(b_local_rst_n), .rst_n_out(b_unit_rst_n)
  );

  always_ff @(posedge b_clk or negedge b_unit_rst_n)
    if (!b_unit_rst_n) b_alive <= 1'b0;
    else b_alive <= 1'b1;

`ifdef STAGE_FAULTS
  // a stage that takes the reset pin as data, and one that the source
  // clock's request does not clear
  logic b_pin_rst_n;
  logic b_late_rst_n;

  fh_reset_stage b_pin_stage (
    .clk(b_clk), .request_n(b_rst_n & ~b_reset), .rst_n_in(b_rst_n), .rst_n_out(b_pin_rst_n)
  );

  fh_reset_stage b_late_stage (
    .clk(b_clk), .request_n(b_rst_n), .rst_n_in(b_local_rst_n), .rst_n_out(b_late_rst_n)
  );

  always_ff @(posedge b_clk or negedge b_pin_rst_n)
    if (!b_pin_rst_n) b_faults[0] <= 1'b0;
    else b_faults[0] <= 1'b1;

  always_ff @(posedge b_clk or negedge b_late_rst_n)
    if (!b_late_rst_n) b_faults[1] <= 1'b0;
    else b_faults[1] <= 1'b1;
`else
  assign b_faults = '0;
`endif

  // a link synchronizer cleared by either side's reset, as in a reset
  // bridge, with the source side's reset through a stage of its tree
  logic a_root_rst_n;
  logic a_unit_rst_n;
  logic b_link_rst_n;

  cell_reset_sync a_root (.clk(a_clk), .rst_n_in(a_rst_n), .rst_n_out(a_root_rst_n));

  fh_reset_stage a_unit_stage (
    .clk(a_clk), .request_n(a_rst_n), .rst_n_in(a_root_rst_n), .rst_n_out(a_unit_rst_n)
  );

  cell_reset_sync b_link (.clk(b_clk), .rst_n_in(b_rst_n & a_unit_rst_n), .rst_n_out(b_link_rst_n));

  always_ff @(posedge b_clk or negedge b_link_rst_n)
    if (!b_link_rst_n) b_linked <= 1'b0;
    else b_linked <= 1'b1;

  // two outputs of one PLL, the second 2.5 ns after the first
  logic       p_clk;
  logic       p_clk_90;
  logic [7:0] p_launch;

  fh_pll #(
    .CLKFB_DIV     (12),
    .CLKOP_DIV     (2),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (6),
    .CLKOS3_SHIFT  (12)
  ) pll (
    .ref_clk,
    .clkop  (),
    .clkos  (),
    .clkos2 (p_clk),
    .clkos3 (p_clk_90),
    .lock   ()
  );

  always_ff @(posedge p_clk) p_launch <= p_data;

`ifdef RISING_CAPTURE
  // captured 2.5 ns after launch instead of 7.5 ns
  always_ff @(posedge p_clk_90) p_parity <= ^p_launch;
`else
  always_ff @(negedge p_clk_90) p_parity <= ^p_launch;
`endif

`ifdef UNSYNCHRONIZED
  // the toggle taken straight into the destination clock
  always_ff @(posedge b_clk) b_flag <= toggle;
`else
  assign b_flag = toggle_last;
`endif

endmodule
