`timescale 1ns / 1ps

// watches one domain's reset synchronizer: the output must rise on the second
// rising edge of the domain clock after the request rises
module xcheck_reset_watch #(
  parameter string  NAME = "domain",
  parameter integer INDEX = -1
) (
  input wire clk,
  input wire request_n,
  input wire rst_n
);

  integer edges = 0;
  integer faults = 0;
  reg     released = 1'b0;
  real    release_ns = 0.0;

  always @(negedge request_n) edges = 0;

  always @(posedge clk)
    if (request_n === 1'b1) edges = edges + 1;

  always @(posedge rst_n) begin
    if (!released) release_ns = $realtime;
    released = 1'b1;
    if (request_n !== 1'b1 || edges != 2) begin
      faults = faults + 1;
      if (INDEX < 0)
        $display("fh_tb_xcheck: %0s reset released at %0.1f ns after %0d clock edges, request %b",
                 NAME, $realtime, edges, request_n);
      else
        $display("fh_tb_xcheck: %0s%0d reset released at %0.1f ns after %0d clock edges, request %b",
                 NAME, INDEX, $realtime, edges, request_n);
    end
  end

endmodule

module fh_tb_xcheck;
  import fh_regmap_pkg::*;

  // board
  reg         ref_clk = 1'b0;
  reg         reset_n = 1'b0;
  reg         core_reset_n = 1'b1;
  reg  [7:0]  phy_clk = 8'd0;
  wire [7:0]  rgmii_txc;
  wire [7:0]  rgmii_tx_ctl;
  wire [31:0] rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire [7:0]  lvds_left_data;
  wire        lvds_left_clk;
  wire [7:0]  lvds_right_data;
  wire        lvds_right_clk;
  wire        hram_ck_p;
  wire        hram_ck_n;
  wire        hram_cs_n;
  wire        hram_reset_n;
  wire [7:0]  hram_dq;
  wire        hram_rwds;
  reg         usb_clk = 1'b0;
  wire [15:0] usb_data;
  wire [1:0]  usb_be;
  reg         usb_rxf_n = 1'b1;
  reg         usb_txe_n = 1'b0;
  wire        usb_rd_n;
  wire        usb_wr_n;
  wire        usb_oe_n;

  always #20.0 ref_clk = ~ref_clk;

  // Every reset request is low from time zero, and an edge-triggered model of
  // an asynchronous clear sees no edge there. A 100 ps pulse on the global
  // reset gives each synchronizer the falling edge that stands for the level.
  initial begin
    force dut.global_rst_n = 1'b1;
    #0.1;
    release dut.global_rst_n;
    core_reset_n = 1'b0;
  end

  initial begin
    #3.7;
    forever #5.0 usb_clk = ~usb_clk;
  end

  // idle PHYs with RXC running and the in-band status reporting link up
  genvar link;
  genvar pin;
  generate
    for (link = 0; link < 8; link = link + 1) begin : g_phy
      initial begin
        #(1.1 + 0.7 * link);
        forever #4.0 phy_clk[link] = ~phy_clk[link];
      end
    end
  endgenerate

  fh_top dut (
    .ref_clk_left    (ref_clk),
    .ref_clk_right   (ref_clk),
    .ref_clk_top     (ref_clk),
    .reset_n         (reset_n),
    .core_reset_n    (core_reset_n),
    .rgmii_rxc       (phy_clk),
    .rgmii_rx_ctl    (8'd0),
    .rgmii_rxd       ({8{4'hD}}),
    .rgmii_txc       (rgmii_txc),
    .rgmii_tx_ctl    (rgmii_tx_ctl),
    .rgmii_txd       (rgmii_txd),
    .mdc             (mdc),
    .mdio            (mdio),
    .lvds_left_data  (lvds_left_data),
    .lvds_left_clk   (lvds_left_clk),
    .lvds_right_data (lvds_right_data),
    .lvds_right_clk  (lvds_right_clk),
    .hram_ck_p       (hram_ck_p),
    .hram_ck_n       (hram_ck_n),
    .hram_cs_n       (hram_cs_n),
    .hram_reset_n    (hram_reset_n),
    .hram_dq         (hram_dq),
    .hram_rwds       (hram_rwds),
    .usb_clk         (usb_clk),
    .usb_data        (usb_data),
    .usb_be          (usb_be),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n)
  );

  // reset synchronizers
  xcheck_reset_watch #(.NAME("core")) u_watch_core (
    .clk (dut.core_clk), .request_n (dut.u_clocks.core_request_n), .rst_n (dut.core_rst_n));
  xcheck_reset_watch #(.NAME("core global")) u_watch_core_global (
    .clk (dut.core_clk), .request_n (dut.global_rst_n), .rst_n (dut.core_global_rst_n));
  xcheck_reset_watch #(.NAME("tx")) u_watch_tx (
    .clk (dut.tx_clk), .request_n (dut.u_clocks.tx_request_n), .rst_n (dut.tx_rst_n));
  xcheck_reset_watch #(.NAME("sclk_left")) u_watch_sclk_left (
    .clk (dut.sclk_left), .request_n (dut.u_clocks.sclk_left_request_n), .rst_n (dut.sclk_left_rst_n));
  xcheck_reset_watch #(.NAME("sclk_right")) u_watch_sclk_right (
    .clk (dut.sclk_right), .request_n (dut.u_clocks.sclk_right_request_n), .rst_n (dut.sclk_right_rst_n));
  xcheck_reset_watch #(.NAME("usb")) u_watch_usb (
    .clk (dut.usb_clk), .request_n (dut.u_clocks.usb_request_n), .rst_n (dut.usb_rst_n));
  xcheck_reset_watch #(.NAME("hram")) u_watch_hram (
    .clk (dut.hram_clk), .request_n (dut.u_clocks.hram_request_n), .rst_n (dut.hram_rst_n));

  generate
    for (link = 0; link < 8; link = link + 1) begin : g_watch_rx
      xcheck_reset_watch #(.NAME("rx"), .INDEX(link)) u_watch (
        .clk (dut.rx_clk[link]), .request_n (dut.u_clocks.rx_request_n[link]), .rst_n (dut.rx_rst_n[link]));
    end
  endgenerate

  // FT600 in 245 synchronous FIFO mode: strobes are sampled on the rising
  // edge and the device's outputs change 2 ns later
  reg [15:0] host_words [0:255];
  integer    host_count = 0;
  integer    host_taken = 0;
  reg [15:0] device_words [0:255];
  integer    device_count = 0;
  reg        device_drive = 1'b0;
  reg [15:0] device_word = 16'h0000;

  assign usb_data = device_drive ? device_word : 16'hzzzz;
  assign usb_be   = device_drive ? 2'b11 : 2'bzz;

  always @(usb_oe_n) device_drive <= #2 (usb_oe_n === 1'b0);

  always @(posedge usb_clk) begin
    if (usb_rd_n === 1'b0 && usb_oe_n === 1'b0 && !usb_rxf_n && host_taken < host_count)
      host_taken = host_taken + 1;
    if (usb_wr_n === 1'b0 && !usb_txe_n && device_count < 256) begin
      device_words[device_count] = usb_data;
      device_count = device_count + 1;
    end
    #2;
    usb_rxf_n   = host_taken >= host_count;
    device_word = host_taken < host_count ? host_words[host_taken] : 16'h0000;
  end

  // host commands
  integer host_faults = 0;

  task send_word(input [15:0] word);
    begin
      if (host_count < 256) host_words[host_count] = word;
      host_count = host_count + 1;
    end
  endtask

  task wait_words(input integer target);
    real limit;
    begin
      limit = $realtime + 20000.0;
      while (device_count < target && $realtime < limit) @(posedge usb_clk);
      if (device_count < target) begin
        host_faults = host_faults + 1;
        $display("fh_tb_xcheck: %0d of %0d reply words by %0.1f ns", device_count, target, $realtime);
      end
    end
  endtask

  task reg_write(input [11:0] address, input [31:0] value);
    integer first;
    begin
      first = device_count;
      send_word(16'hA501);
      send_word({4'd0, address});
      send_word(value[31:16]);
      send_word(value[15:0]);
      wait_words(first + 1);
      if (device_words[first] !== 16'h5A01) begin
        host_faults = host_faults + 1;
        $display("fh_tb_xcheck: write of %03x answered %04x", address, device_words[first]);
      end
    end
  endtask

  task reg_read(input [11:0] address, output [31:0] value);
    integer first;
    begin
      first = device_count;
      send_word(16'hA502);
      send_word({4'd0, address});
      wait_words(first + 3);
      value = {device_words[first + 1], device_words[first + 2]};
      if (device_words[first] !== 16'h5A02 || ^value === 1'bx) begin
        host_faults = host_faults + 1;
        $display("fh_tb_xcheck: read of %03x answered %04x %08x", address, device_words[first], value);
      end
    end
  endtask

  // pins in one flat vector, with the enable of each bidirectional pin's
  // buffer checked as a control output of its own
  localparam integer PINS = 130;

  wire [7:0]  hram_dq_t;
  wire [15:0] usb_data_t;
  wire [1:0]  usb_be_t;
  wire        hram_rwds_t = dut.u_rwds.T;
  wire        mdio_t = dut.u_mdio.T;

  generate
    for (pin = 0; pin < 8; pin = pin + 1) begin : g_hram_t
      assign hram_dq_t[pin] = dut.g_hram_dq[pin].u_dq.T;
    end
    for (pin = 0; pin < 16; pin = pin + 1) begin : g_usb_t
      assign usb_data_t[pin] = dut.g_usb_data[pin].u_data.T;
    end
    for (pin = 0; pin < 2; pin = pin + 1) begin : g_be_t
      assign usb_be_t[pin] = dut.g_usb_be[pin].u_be.T;
    end
  endgenerate

  wire [PINS-1:0] pin_value = {
    usb_be_t, usb_data_t, hram_rwds_t, hram_dq_t, mdio_t,
    mdio, usb_be, usb_data, hram_rwds, hram_dq,
    usb_oe_n, usb_wr_n, usb_rd_n,
    hram_reset_n, hram_cs_n, hram_ck_n, hram_ck_p,
    lvds_right_clk, lvds_right_data, lvds_left_clk, lvds_left_data,
    mdc, rgmii_txd, rgmii_tx_ctl, rgmii_txc
  };

  function string pin_name(input integer index);
    begin
      if (index < 8)         pin_name = $sformatf("rgmii_txc[%0d]", index);
      else if (index < 16)   pin_name = $sformatf("rgmii_tx_ctl[%0d]", index - 8);
      else if (index < 48)   pin_name = $sformatf("rgmii_txd[%0d]", index - 16);
      else if (index == 48)  pin_name = "mdc";
      else if (index < 57)   pin_name = $sformatf("lvds_left_data[%0d]", index - 49);
      else if (index == 57)  pin_name = "lvds_left_clk";
      else if (index < 66)   pin_name = $sformatf("lvds_right_data[%0d]", index - 58);
      else if (index == 66)  pin_name = "lvds_right_clk";
      else if (index == 67)  pin_name = "hram_ck_p";
      else if (index == 68)  pin_name = "hram_ck_n";
      else if (index == 69)  pin_name = "hram_cs_n";
      else if (index == 70)  pin_name = "hram_reset_n";
      else if (index == 71)  pin_name = "usb_rd_n";
      else if (index == 72)  pin_name = "usb_wr_n";
      else if (index == 73)  pin_name = "usb_oe_n";
      else if (index < 82)   pin_name = $sformatf("hram_dq[%0d]", index - 74);
      else if (index == 82)  pin_name = "hram_rwds";
      else if (index < 99)   pin_name = $sformatf("usb_data[%0d]", index - 83);
      else if (index < 101)  pin_name = $sformatf("usb_be[%0d]", index - 99);
      else if (index == 101) pin_name = "mdio";
      else if (index == 102) pin_name = "mdio enable";
      else if (index < 111)  pin_name = $sformatf("hram_dq[%0d] enable", index - 103);
      else if (index == 111) pin_name = "hram_rwds enable";
      else if (index < 128)  pin_name = $sformatf("usb_data[%0d] enable", index - 112);
      else                   pin_name = $sformatf("usb_be[%0d] enable", index - 128);
    end
  endfunction

  // Each pin is checked from the release of the reset of the domain that
  // drives it. The constant mdc and mdio follow the global reset.
  localparam integer GROUPS = 6;
  localparam integer G_GLOBAL = 0;
  localparam integer G_TX = 1;
  localparam integer G_LEFT = 2;
  localparam integer G_RIGHT = 3;
  localparam integer G_USB = 4;
  localparam integer G_HRAM = 5;

  function integer pin_group(input integer index);
    begin
      if (index < 48)        pin_group = G_TX;
      else if (index == 48)  pin_group = G_GLOBAL;
      else if (index < 58)   pin_group = G_LEFT;
      else if (index < 67)   pin_group = G_RIGHT;
      else if (index < 71)   pin_group = G_HRAM;
      else if (index < 74)   pin_group = G_USB;
      else if (index < 83)   pin_group = G_HRAM;
      else if (index < 101)  pin_group = G_USB;
      else if (index < 103)  pin_group = G_GLOBAL;
      else if (index < 112)  pin_group = G_HRAM;
      else                   pin_group = G_USB;
    end
  endfunction

  // a bidirectional pin is checked only while its buffer drives it
  function integer enable_index(input integer index);
    begin
      if (index >= 74 && index < 101) enable_index = index + 29;
      else if (index == 101)          enable_index = 102;
      else                            enable_index = -1;
    end
  endfunction

  reg  [GROUPS-1:0] group_armed = '0;
  real              group_armed_ns [0:GROUPS-1];
  wire [PINS-1:0]   pin_checked;

  generate
    for (pin = 0; pin < PINS; pin = pin + 1) begin : g_pin
      localparam integer GROUP = pin_group(pin);
      localparam integer ENABLE = enable_index(pin);
      if (ENABLE < 0) begin : g_out
        assign pin_checked[pin] = group_armed[GROUP];
      end else begin : g_inout
        assign pin_checked[pin] = group_armed[GROUP] && pin_value[ENABLE] === 1'b0;
      end
    end
  endgenerate

  task arm(input integer group);
    begin
      group_armed[group] = 1'b1;
      group_armed_ns[group] = $realtime;
    end
  endtask

  always @(posedge dut.global_rst_n)     if (!group_armed[G_GLOBAL] && reset_n) arm(G_GLOBAL);
  always @(posedge dut.tx_rst_n)         if (!group_armed[G_TX]) arm(G_TX);
  always @(posedge dut.sclk_left_rst_n)  if (!group_armed[G_LEFT]) arm(G_LEFT);
  always @(posedge dut.sclk_right_rst_n) if (!group_armed[G_RIGHT]) arm(G_RIGHT);
  always @(posedge dut.usb_rst_n)        if (!group_armed[G_USB]) arm(G_USB);
  always @(posedge dut.hram_rst_n)       if (!group_armed[G_HRAM]) arm(G_HRAM);

  // Every change of a pin or of its enable is checked 1 ps later, so that a
  // pin and its enable that change in one time step are seen settled. A
  // 10 ns strobe also samples the pins that never move.
  integer pin_unknown [0:PINS-1];
  real    pin_first_ns [0:PINS-1];
  real    pin_last_ns [0:PINS-1];
  integer pin_samples [0:PINS-1];
  integer unknown_total = 0;
  integer index;

  initial
    for (index = 0; index < PINS; index = index + 1) begin
      pin_unknown[index] = 0;
      pin_samples[index] = 0;
    end

  task check_pins;
    integer bit_index;
    begin
      if (^(pin_value & pin_checked) === 1'bx)
        for (bit_index = 0; bit_index < PINS; bit_index = bit_index + 1)
          if (pin_checked[bit_index] && (pin_value[bit_index] === 1'bx || pin_value[bit_index] === 1'bz)) begin
            if (pin_unknown[bit_index] == 0) pin_first_ns[bit_index] = $realtime;
            pin_last_ns[bit_index] = $realtime;
            pin_unknown[bit_index] = pin_unknown[bit_index] + 1;
            unknown_total = unknown_total + 1;
          end
    end
  endtask

  integer changes = 0;

  always @(pin_value or pin_checked) changes <= #0.001 changes + 1;
  always @(changes) check_pins;

  reg strobe = 1'b0;
  always #5.0 strobe = ~strobe;

  always @(posedge strobe) begin : sample
    integer bit_index;
    check_pins;
    for (bit_index = 0; bit_index < PINS; bit_index = bit_index + 1)
      if (pin_checked[bit_index]) pin_samples[bit_index] = pin_samples[bit_index] + 1;
  end

  // activity that shows each group of pins ran
  integer requests [0:7];
  integer lvds_left_edges = 0;
  integer lvds_right_edges = 0;
  integer usb_driven = 0;

  initial for (index = 0; index < 8; index = index + 1) requests[index] = 0;

  generate
    for (link = 0; link < 8; link = link + 1) begin : g_request
      always @(posedge rgmii_tx_ctl[link]) if (rgmii_tx_ctl[link] === 1'b1) requests[link] = requests[link] + 1;
    end
  endgenerate

  always @(lvds_left_data or lvds_left_clk) lvds_left_edges = lvds_left_edges + 1;
  always @(lvds_right_data or lvds_right_clk) lvds_right_edges = lvds_right_edges + 1;
  always @(posedge usb_clk) if (usb_data_t === 16'h0000) usb_driven = usb_driven + 1;

  // self-test only: an unknown on link 3's transmit state, which must reach
  // its TX_CTL pin
  reg force_x = 1'b0;
  initial force_x = $test$plusargs("xcheck_force_x");

  task force_unknown;
    begin
      $display("fh_tb_xcheck: self-test forces link 3 transmit state unknown at %0.1f ns", $realtime);
      force dut.u_core.g_link[3].u_link.tx.sending = 1'bx;
      #100;
      release dut.u_core.g_link[3].u_link.tx.sending;
    end
  endtask

  // reset order: the board reset and the PLL locks release every domain but
  // the core, each on its own clock, and the core reset pin releases the core
  reg [31:0] value;
  reg [31:0] status;
  integer    faults = 0;
  integer    polls = 0;
  real       enable_ns;
  string     released_pins = "";
  real       limit;

  task fault(input string text);
    begin
      faults = faults + 1;
      $display("fh_tb_xcheck: %0s", text);
    end
  endtask

  initial begin
    #1000.3;
    reset_n = 1'b1;
    wait (dut.global_rst_n === 1'b1);
    $display("fh_tb_xcheck: global reset released at %0.1f ns", $realtime);

    limit = $realtime + 5000.0;
    while ((dut.tx_rst_n !== 1'b1 || dut.usb_rst_n !== 1'b1 || dut.hram_rst_n !== 1'b1
            || dut.rx_rst_n !== 8'hFF) && $realtime < limit) #10;
    if (dut.tx_rst_n !== 1'b1 || dut.usb_rst_n !== 1'b1 || dut.hram_rst_n !== 1'b1 || dut.rx_rst_n !== 8'hFF)
      fault("tx, usb, hram or rx domains still in reset 5 us after the global release");
    #500.7;
    if (dut.core_rst_n !== 1'b0) fault("core left reset while core_reset_n was low");
    if (dut.u_core.u_startup.alignment_doubt !== 1'b1)
      fault($sformatf("start-up alignment flag %b in core reset after the global reset", dut.u_core.u_startup.alignment_doubt));
    core_reset_n = 1'b1;
    wait (dut.core_rst_n === 1'b1);
    $display("fh_tb_xcheck: core reset released at %0.1f ns", $realtime);

    #1000;
    reg_read(ID_ADDRESS, value);
    if (value !== 32'h4648_0001) fault("ID does not read 0x46480001");

    // start-up runs on its own after the core reset; the link enables take
    // effect once the store has built its free list
    limit = $realtime + 150000.0;
    status = '0;
    while (!(status[0] && status[25]) && $realtime < limit) begin
      #2000;
      reg_read(STATUS_ADDRESS, status);
      polls = polls + 1;
    end
    if (!status[0] || !status[25]) fault("egress not running or store not ready 150 us after the core reset");
    if (dut.u_core.u_startup.alignment_doubt !== 1'b0)
      fault($sformatf("start-up alignment flag %b with the egress running", dut.u_core.u_startup.alignment_doubt));

    reg_write(CONTROL_ADDRESS, 32'h0000_FF01);
    enable_ns = $realtime;
    if (force_x) begin
      #1000;
      force_unknown;
    end
    #5000;
    reg_read(STATUS_ADDRESS, status);
    if (status[23:16] !== 8'hFF) fault("not every link left DOWN and DISABLED after the enable");
    #1000;

    // verdict
    for (index = 0; index < 8; index = index + 1)
      if (requests[index] == 0) fault($sformatf("link %0d sent no delay request", index));
    if (lvds_left_edges < 1000 || lvds_right_edges < 1000) fault("LVDS pins did not move");
    if (usb_driven == 0) fault("the FPGA never drove the USB data bus");
    if (host_faults != 0) fault("a USB command failed");
    if (group_armed !== {GROUPS{1'b1}}) fault("a pin group was never armed");
    // the HyperRAM controller and MDIO are not built, so those pins stay released
    for (index = 0; index < PINS; index = index + 1)
      if (pin_samples[index] == 0) begin
        if (enable_index(index) >= 0 && pin_group(index) != G_USB)
          released_pins = {released_pins, " ", pin_name(index)};
        else
          fault($sformatf("%0s was never checked", pin_name(index)));
      end
    faults = faults + u_watch_core.faults + u_watch_core_global.faults + u_watch_tx.faults + u_watch_sclk_left.faults
             + u_watch_sclk_right.faults + u_watch_usb.faults + u_watch_hram.faults
             + g_watch_rx[0].u_watch.faults + g_watch_rx[1].u_watch.faults + g_watch_rx[2].u_watch.faults
             + g_watch_rx[3].u_watch.faults + g_watch_rx[4].u_watch.faults + g_watch_rx[5].u_watch.faults
             + g_watch_rx[6].u_watch.faults + g_watch_rx[7].u_watch.faults;
    if (!(u_watch_core.released && u_watch_core_global.released && u_watch_tx.released && u_watch_sclk_left.released
          && u_watch_sclk_right.released && u_watch_usb.released && u_watch_hram.released))
      fault("a domain never left reset");

    $display("fh_tb_xcheck: releases (ns): global %0.1f tx %0.1f usb %0.1f hram %0.1f rx0 %0.1f core %0.1f sclk_left %0.1f sclk_right %0.1f",
             group_armed_ns[0], u_watch_tx.release_ns, u_watch_usb.release_ns, u_watch_hram.release_ns,
             g_watch_rx[0].u_watch.release_ns, u_watch_core.release_ns, u_watch_sclk_left.release_ns,
             u_watch_sclk_right.release_ns);
    $display("fh_tb_xcheck: links enabled at %0.1f ns, %0d status polls, requests per link %0d %0d %0d %0d %0d %0d %0d %0d",
             enable_ns, polls, requests[0], requests[1], requests[2], requests[3], requests[4], requests[5],
             requests[6], requests[7]);
    $display("fh_tb_xcheck: %0d pins, %0d strobe samples of rgmii_tx_ctl[0], %0d of usb_data[0] while driven",
             PINS, pin_samples[8], pin_samples[83]);
    $display("fh_tb_xcheck: never driven by the FPGA:%0s", released_pins);
    for (index = 0; index < PINS; index = index + 1)
      if (pin_unknown[index] != 0)
        $display("fh_tb_xcheck: unknown %0s from %0.1f ns to %0.1f ns, %0d times", pin_name(index),
                 pin_first_ns[index], pin_last_ns[index], pin_unknown[index]);
    $display("fh_tb_xcheck: %0.1f us simulated", $realtime / 1000.0);
    if (faults != 0 || unknown_total != 0) $display("fh_tb_xcheck: FAIL");
    else $display("fh_tb_xcheck: PASS");
    $finish;
  end

endmodule
