`timescale 1ns / 1ps

module fh_top_tb;

  // The simulation has no clock tree, so the testbench delays each RXC by the
  // insertion delay that the receive DELAYG setting assumes (88 taps of 25 ps).
  localparam real RGMII_ID_NS        = 2.0;
  localparam real RXC_INSERTION_NS   = 2.2;
  localparam real PHY_TX_DELAY_NS    = 2.0;
  localparam real RIGHT_PLL_SKEW_NS  = 0.4;
  localparam real CLOCK_DELAY_NS     = 33 * 0.025;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // board
  logic        ref_clk      = 1'b0;
  logic        reset_n      = 1'b0;
  logic        core_reset_n = 1'b1;
  wire  [7:0]  phy_clk;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  logic        usb_clk      = 1'b0;
  logic        usb_rxf_n    = 1'b1;
  logic        usb_txe_n    = 1'b1;
  logic [15:0] usb_host_value = '0;
  logic        usb_host_drive = 1'b0;

  wire  [7:0]  rgmii_txc;
  wire  [7:0]  rgmii_tx_ctl;
  wire  [31:0] rgmii_txd;
  wire         mdc;
  wire         mdio;
  wire  [7:0]  lvds_left_data;
  wire         lvds_left_clk;
  wire  [7:0]  lvds_right_data;
  wire         lvds_right_clk;
  wire         hram_ck_p;
  wire         hram_ck_n;
  wire         hram_cs_n;
  wire         hram_reset_n;
  wire  [7:0]  hram_dq;
  wire         hram_rwds;
  wire  [15:0] usb_data;
  wire  [1:0]  usb_be;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;

  always #20.0 ref_clk = ~ref_clk;
  always #5.0 usb_clk = ~usb_clk;

  for (genvar link = 0; link < 8; link++) begin : g_phy_clock
    logic clock = 1'b0;
    logic delayed = 1'b0;

    initial begin
      #(1.3 * link);
      forever #4.0 clock = ~clock;
    end

    initial begin
      #(1.3 * link + RGMII_ID_NS + RXC_INSERTION_NS);
      forever #4.0 delayed = ~delayed;
    end

    assign phy_clk[link]   = clock;
    assign rgmii_rxc[link] = delayed;
  end

  assign usb_data = usb_host_drive ? usb_host_value : 16'hzzzz;

  // hyperram device side: C3 from 1 ns before each hram_clk rising edge,
  // 3C from 1 ns before each falling edge, and RWDS high with C3
  logic hram_device_drive = 1'b0;
  logic hram_device_phase = 1'b0;

  always @(posedge dut.hram_clk) begin
    #4.0 hram_device_phase = 1'b0;
    #5.0 hram_device_phase = 1'b1;
  end

  assign hram_dq   = hram_device_drive ? (hram_device_phase ? 8'hc3 : 8'h3c) : 8'hzz;
  assign hram_rwds = hram_device_drive ? hram_device_phase : 1'bz;

  fh_top dut (
    .ref_clk_left    (ref_clk),
    .ref_clk_right   (ref_clk),
    .ref_clk_top     (ref_clk),
    .reset_n         (reset_n),
    .core_reset_n    (core_reset_n),
    .rgmii_rxc       (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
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

  // right PLL skew, set before lock
  initial dut.u_pll_right.u_pll.phase_offset_ns = RIGHT_PLL_SKEW_NS;

  // domain resets, in soft_reset bit order with the core and then the
  // core's whole-chip synchronizer last
  logic [14:0] domain_rst_n;
  int          domain_drops [15];

  assign domain_rst_n = {dut.u_clocks.core_global_rst_n,
                         dut.u_clocks.core_rst_n, dut.u_clocks.hram_rst_n,
                         dut.u_clocks.usb_rst_n, dut.u_clocks.sclk_right_rst_n,
                         dut.u_clocks.sclk_left_rst_n, dut.u_clocks.tx_rst_n,
                         dut.u_clocks.rx_rst_n};

  for (genvar domain = 0; domain < 15; domain++) begin : g_drop
    initial domain_drops[domain] = 0;
    always @(negedge domain_rst_n[domain]) domain_drops[domain]++;
  end

  // rgmii receive: the PHY changes data on its own clock edges and sends RXC
  // delayed, each link a stream of counting bytes with idle and error codes
  typedef struct packed {
    logic [7:0] data;
    logic       valid;
    logic       error;
  } rx_symbol_t;

  int         rx_checked [8];
  int         rx_errors [8];
  int         tx_checked [8];
  int         tx_errors [8];

  for (genvar link = 0; link < 8; link++) begin : g_rgmii
    rx_symbol_t symbol;
    logic [9:0] sent [$];
    int         step = 0;
    logic [7:0] value = 8'(link * 17);
    logic [3:0] pin_data = '0;
    logic       pin_ctl = 1'b0;

    assign rgmii_rxd[4*link +: 4] = pin_data;
    assign rgmii_rx_ctl[link]     = pin_ctl;

    initial begin
      rx_checked[link] = 0;
      rx_errors[link]  = 0;
      tx_checked[link] = 0;
      tx_errors[link]  = 0;
    end

    always @(posedge phy_clk[link]) begin
      step = (step + 1) % 26;
      symbol.data  = value;
      symbol.valid = (step < 20);
      symbol.error = (step < 20) ? (value % 7 == 3) : (step >= 24);
      value = value + 8'd1;
      sent.push_back(symbol);
      if (sent.size() > 64) void'(sent.pop_front());
      pin_data = symbol.data[3:0];
      pin_ctl  = symbol.valid;
    end

    always @(negedge phy_clk[link]) begin
      pin_data = symbol.data[7:4];
      pin_ctl  = symbol.valid ^ symbol.error;
    end

    // checker at the core boundary, aligned on the first byte found in the
    // recent history and then exact cycle by cycle
    rx_symbol_t expected;
    logic       locked = 1'b0;
    int         index;

    always @(posedge dut.rx_clk[link]) begin
      if (dut.rx_rst_n[link] && dut.u_core.gmii_rx_dv[link]) begin
        if (!locked) begin
          index = -1;
          for (int position = 0; position < sent.size(); position++) begin
            expected = sent[position];
            if (expected.data == dut.u_core.gmii_rxd[link] && expected.valid)
              index = position;
          end
          if (index >= 0) begin
            locked = 1'b1;
            repeat (index) void'(sent.pop_front());
          end
        end
      end
      if (locked) begin
        expected = sent.pop_front();
        rx_checked[link]++;
        if (expected.valid != dut.u_core.gmii_rx_dv[link]
            || expected.error != dut.u_core.gmii_rx_er[link]
            || (expected.valid && expected.data != dut.u_core.gmii_rxd[link])) begin
          rx_errors[link]++;
          if (rx_errors[link] < 4)
            $display("rx link %0d: sent %02x/%0d/%0d received %02x/%0d/%0d", link,
                     expected.data, expected.valid, expected.error, dut.u_core.gmii_rxd[link],
                     dut.u_core.gmii_rx_dv[link], dut.u_core.gmii_rx_er[link]);
        end
      end
    end

    // transmit checker: the PHY samples 2 ns after each TXC edge
    logic [3:0] low_nibble;
    logic       ctl_rise;
    logic [7:0] last_byte;
    logic       have_last = 1'b0;
    logic [7:0] received;
    logic       tx_en_seen;
    logic       tx_er_seen;
    int         settle = 0;

    always @(posedge rgmii_txc[link]) begin
      #(PHY_TX_DELAY_NS);
      low_nibble = rgmii_txd[4*link +: 4];
      ctl_rise   = rgmii_tx_ctl[link];
    end

    always @(negedge rgmii_txc[link]) begin
      #(PHY_TX_DELAY_NS);
      received   = {rgmii_txd[4*link +: 4], low_nibble};
      tx_en_seen = ctl_rise;
      tx_er_seen = ctl_rise ^ rgmii_tx_ctl[link];
      // the output registers lag the domain reset by a cycle, so the first
      // bytes after a reset are not compared
      if (dut.tx_rst_n && dut.u_core.tx_enable[link]) begin
        if (settle < 4) settle++;
        if (have_last && settle >= 4) begin
          tx_checked[link]++;
          if (received != last_byte + 8'd1 || !tx_en_seen
              || tx_er_seen != (dut.u_core.tx_error_parity[link] & ^received)) begin
            tx_errors[link]++;
            if (tx_errors[link] < 4)
              $display("tx link %0d: byte %02x after %02x, en %0d er %0d", link, received,
                       last_byte, tx_en_seen, tx_er_seen);
          end
        end
        have_last = 1'b1;
      end else begin
        have_last = 1'b0;
        settle    = 0;
      end
      last_byte = received;
    end
  end

  // clock measurement over the last 300 periods
  clock_meter u_meter_core       (.clock(dut.core_clk));
  clock_meter u_meter_hram       (.clock(dut.hram_clk));
  clock_meter u_meter_hram_90    (.clock(dut.hram_clk_90));
  clock_meter u_meter_tx         (.clock(dut.tx_clk));
  clock_meter u_meter_eclk_left  (.clock(dut.eclk_left));
  clock_meter u_meter_eclk_right (.clock(dut.eclk_right));
  clock_meter u_meter_sclk_left  (.clock(dut.sclk_left));
  clock_meter u_meter_sclk_right (.clock(dut.sclk_right));

  task automatic check_clock(input real mhz, input real expected_mhz, input string name);
    $display("clock %-12s %9.4f MHz", name, mhz);
    check(mhz > expected_mhz * 0.9995 && mhz < expected_mhz * 1.0005,
          $sformatf("%s at %0.4f MHz, expected %0.1f", name, mhz, expected_mhz));
  endtask

  // lvds receiver: samples on both forwarded clock edges, finds the nibble
  // boundary from the counting pattern and checks every pair
  task automatic check_lvds(input bit right_side);
    logic [7:0] bits [$];
    logic [7:0] sample;
    int         phase;
    int         good;
    logic [3:0] nibble [8];
    logic [3:0] previous;
    int         errors;
    int         found;

    repeat (400) begin
      if (right_side) @(lvds_right_clk); else @(lvds_left_clk);
      sample = right_side ? lvds_right_data : lvds_left_data;
      bits.push_back(sample);
    end

    found = -1;
    for (phase = 0; phase < 4; phase++) begin
      good = 0;
      for (int word = 1; word < 90; word++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          sample = bits[phase + 4 * word + bit_index];
          nibble[0][bit_index] = sample[0];
          sample = bits[phase + 4 * (word - 1) + bit_index];
          previous[bit_index] = sample[0];
        end
        if (nibble[0] == previous + 4'd1) good++;
      end
      if (good == 89) found = phase;
    end
    check(found >= 0, $sformatf("%s side: no bit alignment gives a counting nibble stream",
                                right_side ? "right" : "left"));
    if (found < 0) return;

    errors = 0;
    for (int word = 0; word < 98; word++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        sample = bits[found + 4 * word + bit_index];
        for (int pair = 0; pair < 8; pair++) nibble[pair][bit_index] = sample[pair];
      end
      for (int pair = 1; pair < 8; pair++)
        if (nibble[pair] != nibble[0] + 4'(pair)) errors++;
    end
    check(errors == 0, $sformatf("%s side: %0d pair nibbles out of order",
                                 right_side ? "right" : "left", errors));
    $display("lvds %s side: nibble boundary at bit %0d, 98 words x 8 pairs checked, %0d errors",
             right_side ? "right" : "left", found, errors);
  endtask

  // time from the last data transition to a forwarded clock edge
  real left_data_change  = 0.0;
  int  left_data_changes = 0;

  always @(lvds_left_data) begin
    left_data_change = $realtime;
    left_data_changes++;
  end

  task automatic check_clock_centre();
    real offset = 100.0;
    repeat (50) begin
      @(lvds_left_clk);
      if ($realtime - left_data_change < offset) offset = $realtime - left_data_change;
    end
    $display("lvds left clock edge %0.3f ns after the data transition", offset);
    check(offset > CLOCK_DELAY_NS - 0.01 && offset < CLOCK_DELAY_NS + 0.01,
          $sformatf("forwarded clock edge %0.3f ns after data, expected %0.3f", offset,
                    CLOCK_DELAY_NS));
  endtask

  task automatic check_side_skew();
    realtime left_edge;
    real     skew;
    @(posedge lvds_left_clk);
    left_edge = $realtime;
    @(posedge lvds_right_clk);
    skew = $realtime - left_edge;
    while (skew > 3.3334 / 2.0) skew = skew - 3.33333;
    $display("lvds right clock edge %0.3f ns after the left one", skew);
    check(skew > RIGHT_PLL_SKEW_NS - 0.01 && skew < RIGHT_PLL_SKEW_NS + 0.01,
          $sformatf("side skew %0.3f ns, PLL model offset %0.3f", skew, RIGHT_PLL_SKEW_NS));
  endtask

  // resets
  int drops_before [15];

  task automatic snapshot();
    foreach (drops_before[domain]) drops_before[domain] = domain_drops[domain];
  endtask

  task automatic check_drops(input logic [14:0] expected, input string what);
    for (int domain = 0; domain < 15; domain++)
      check((domain_drops[domain] != drops_before[domain]) == expected[domain],
            $sformatf("%s: domain %0d reset %s", what, domain,
                      expected[domain] ? "not asserted" : "asserted"));
  endtask

  initial begin
    realtime rise_hram;
    real     phase_ns;
    int      ck_edges;

    // power-on reset reaches every domain
    #1000;
    check(domain_rst_n == '0, $sformatf("all domains in reset under reset_n, got %b",
                                         domain_rst_n));
    reset_n = 1'b1;
    #3000;
    check(dut.lock_left && dut.lock_right && dut.lock_top, "all three PLLs locked");
    check(domain_rst_n == '1, $sformatf("all domains out of reset, got %b", domain_rst_n));

    // pll frequencies
    #6000;
    check_clock(u_meter_core.mhz(), 50.0, "core_clk");
    check_clock(u_meter_hram.mhz(), 100.0, "hram_clk");
    check_clock(u_meter_hram_90.mhz(), 100.0, "hram_clk_90");
    check_clock(u_meter_tx.mhz(), 125.0, "tx_clk");
    check_clock(u_meter_eclk_left.mhz(), 300.0, "eclk_left");
    check_clock(u_meter_eclk_right.mhz(), 300.0, "eclk_right");
    check_clock(u_meter_sclk_left.mhz(), 150.0, "sclk_left");
    check_clock(u_meter_sclk_right.mhz(), 150.0, "sclk_right");
    @(posedge dut.hram_clk);
    rise_hram = $realtime;
    @(posedge dut.hram_clk_90);
    phase_ns = $realtime - rise_hram;
    $display("hram_clk_90 rises %0.3f ns after hram_clk", phase_ns);
    check(phase_ns > 2.49 && phase_ns < 2.51, "hram_clk_90 lags hram_clk by 90 degrees");

    // rgmii traffic in both directions
    dut.u_core.tx_enable       = 8'hff;
    dut.u_core.tx_error_parity = 8'b1010_0101;
    #4000;
    for (int link = 0; link < 8; link++) begin
      $display("rgmii link %0d: %0d received and %0d transmitted bytes checked, %0d/%0d errors",
               link, rx_checked[link], tx_checked[link], rx_errors[link], tx_errors[link]);
      check(rx_checked[link] > 400 && rx_errors[link] == 0,
            $sformatf("rgmii receive link %0d", link));
      check(tx_checked[link] > 400 && tx_errors[link] == 0,
            $sformatf("rgmii transmit link %0d", link));
    end

    // lvds serializers
    check_lvds(1'b0);
    check_lvds(1'b1);
    check_clock_centre();
    check_side_skew();

    // edge clock stop and divider reset hold the side clocks low
    dut.u_core.stop_left  = 1'b1;
    dut.u_core.stop_right = 1'b1;
    #100;
    dut.u_core.divider_reset = 1'b1;
    #100;
    check(!dut.eclk_left && !dut.eclk_right && !dut.sclk_left && !dut.sclk_right
          && lvds_left_data == '0 && lvds_right_data == '0,
          "stopped edge clocks and reset dividers hold the clocks and pairs low");
    dut.u_core.divider_reset = 1'b0;
    #50;
    dut.u_core.stop_left  = 1'b0;
    dut.u_core.stop_right = 1'b0;
    ck_edges = 0;
    fork
      begin
        @(posedge dut.sclk_left);
      end
      forever begin
        @(posedge dut.eclk_left);
        ck_edges++;
      end
    join_any
    disable fork;
    check(ck_edges == 2, $sformatf("sclk_left rises on edge clock edge %0d after restart",
                                   ck_edges));
    #500;

    // core reset reaches the core alone
    snapshot();
    core_reset_n = 1'b0;
    #500;
    core_reset_n = 1'b1;
    #500;
    check_drops(15'b010_0000_0000_0000, "core_reset_n");

    // each soft reset bit reaches its own domain alone
    for (int domain = 0; domain < 13; domain++) begin
      snapshot();
      dut.u_core.soft_reset_request = 13'(1 << domain);
      #300;
      check(!domain_rst_n[domain], $sformatf("soft reset %0d held", domain));
      dut.u_core.soft_reset_request = '0;
      #300;
      check_drops(15'(1 << domain), $sformatf("soft_reset[%0d]", domain));
      check(domain_rst_n == '1, $sformatf("all domains out of reset after soft_reset[%0d]",
                                           domain));
    end

    // a core reset clears a pending soft reset request, releasing its domain
    dut.u_core.soft_reset_request = 13'h100;
    #300;
    core_reset_n = 1'b0;
    #300;
    check(dut.u_clocks.tx_rst_n, "core reset clears the tx soft reset");
    dut.u_core.soft_reset_request = '0;
    core_reset_n = 1'b1;
    #300;

    // hyperram idle levels, and chip select and clock forced idle in reset
    check(hram_cs_n && !hram_ck_p && hram_ck_n && !hram_reset_n,
          "hyperram chip select high, clock low, reset low");
    check(dut.g_hram_dq[0].u_dq.T && dut.u_rwds.T, "hyperram data and strobe released");
    dut.u_core.hram_select_n     = 1'b0;
    dut.u_core.hram_clock_enable = 1'b1;
    dut.u_core.soft_reset_request = 13'h1000;
    #200;
    check(hram_cs_n && !hram_ck_p, "hyperram chip select and clock idle while its domain is reset");
    dut.u_core.soft_reset_request = '0;
    dut.u_core.hram_clock_enable  = 1'b0;
    #200;
    check(!hram_cs_n && !hram_ck_p, "hyperram chip select follows the core after reset");

    // an enable launched by hram_clk starts the clock 12.5 ns later, on the
    // hram_clk_90 edge after the falling-edge retiming register
    @(posedge dut.hram_clk);
    rise_hram = $realtime;
    dut.u_core.hram_clock_enable = 1'b1;
    @(posedge hram_ck_p);
    phase_ns = $realtime - rise_hram;
    check(phase_ns > 12.49 && phase_ns < 12.51,
          $sformatf("hyperram clock starts %0.3f ns after the enable, expected 12.5", phase_ns));
    @(negedge hram_ck_p);
    @(posedge dut.hram_clk);
    rise_hram = $realtime;
    @(posedge hram_ck_p);
    phase_ns = $realtime - rise_hram;
    check(phase_ns > 2.49 && phase_ns < 2.51 && hram_ck_n == 1'b0,
          $sformatf("hyperram clock runs %0.3f ns after hram_clk, complement opposite", phase_ns));
    dut.u_core.hram_select_n     = 1'b1;
    dut.u_core.hram_clock_enable = 1'b0;
    @(negedge hram_ck_p);

    // two words of one chip select: each byte is on the pins at its CK edge
    @(posedge dut.hram_clk);
    #1;
    dut.u_core.hram_select_n     = 1'b0;
    dut.u_core.hram_clock_enable = 1'b1;
    dut.u_core.hram_value        = 16'ha55a;
    dut.u_core.hram_strobe       = 2'b10;
    dut.u_core.hram_drive        = 1'b1;
    @(posedge dut.hram_clk);
    #1;
    dut.u_core.hram_value        = 16'h3cc3;
    dut.u_core.hram_strobe       = 2'b01;
    @(posedge hram_ck_p);
    check(hram_dq == 8'ha5 && hram_rwds && !hram_cs_n && !dut.g_hram_dq[0].u_dq.T,
          "hyperram first byte, strobe and chip select at the first CK rise");
    @(negedge hram_ck_p);
    check(hram_dq == 8'h5a && !hram_rwds, "hyperram second byte at the first CK fall");
    @(posedge hram_ck_p);
    check(hram_dq == 8'h3c && !hram_rwds && !hram_cs_n, "hyperram third byte at the second CK rise");
    dut.u_core.hram_select_n     = 1'b1;
    dut.u_core.hram_clock_enable = 1'b0;
    dut.u_core.hram_drive        = 1'b0;
    @(negedge hram_ck_p);
    check(hram_dq == 8'hc3 && hram_rwds, "hyperram fourth byte at the second CK fall");
    repeat (2) @(posedge dut.hram_clk);
    #1;
    check(hram_cs_n && dut.g_hram_dq[0].u_dq.T && dut.u_rwds.T, "hyperram bus released after the words");

    // read capture: tap 0 takes C3 on the rising sample, 80 taps (2 ns) move
    // the rising sample into 3C, and the lines walk back down to 20 taps
    hram_device_drive = 1'b1;
    repeat (4) @(posedge dut.hram_clk);
    #1;
    check(dut.u_core.hram_delay_ready && dut.u_core.hram_dq_in == 16'hc33c
          && dut.u_core.hram_rwds_in == 2'b10, "hyperram capture at tap 0");
    dut.u_core.hram_delay = 7'd80;
    @(posedge dut.hram_clk);
    #1;
    @(posedge dut.hram_clk);
    #1;
    check(!dut.u_core.hram_delay_ready, "hyperram delay not ready while the lines move");
    wait (dut.u_core.hram_delay_ready);
    repeat (4) @(posedge dut.hram_clk);
    #1;
    check(dut.g_hram_dq[0].u_dq.T && dut.u_core.hram_dq_in == 16'h3cc3 && dut.u_core.hram_rwds_in == 2'b01,
          "hyperram capture at tap 80 takes the earlier byte on the rising sample");
    dut.u_core.hram_delay = 7'd20;
    @(posedge dut.hram_clk);
    #1;
    @(posedge dut.hram_clk);
    #1;
    wait (dut.u_core.hram_delay_ready);
    repeat (4) @(posedge dut.hram_clk);
    #1;
    check(dut.u_core.hram_dq_in == 16'hc33c && dut.u_core.hram_rwds_in == 2'b10,
          "hyperram capture back at tap 20");
    hram_device_drive = 1'b0;

    // usb bus both ways and management pins
    dut.u_core.usb_value   = 16'h5a3c;
    dut.u_core.usb_drive   = 1'b1;
    dut.u_core.usb_strobes = 3'b010;
    #20;
    check(usb_data == 16'h5a3c && {usb_oe_n, usb_wr_n, usb_rd_n} == 3'b010,
          "usb data and strobes driven");
    dut.u_core.usb_drive = 1'b0;
    usb_host_value       = 16'hc3a5;
    usb_host_drive       = 1'b1;
    #20;
    check(dut.u_core.usb_data_in == 16'hc3a5, "usb data read back");
    usb_host_drive = 1'b0;
    check(!mdc && dut.u_mdio.T, "mdc low and mdio released");

    // both directions stayed exact through every reset above
    for (int link = 0; link < 8; link++)
      check(rx_errors[link] == 0 && tx_errors[link] == 0,
            $sformatf("rgmii link %0d exact over the whole run, %0d/%0d errors", link,
                      rx_errors[link], tx_errors[link]));

    // board reset reaches every domain again
    snapshot();
    reset_n = 1'b0;
    #200;
    check_drops('1, "reset_n");
    reset_n = 1'b1;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "fh_top_tb: FAIL");
    $display("fh_top_tb: PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "fh_top_tb: FAIL, time-out");
  end

endmodule

module clock_meter (
  input logic clock
);

  realtime edges [$];

  always @(posedge clock) begin
    edges.push_back($realtime);
    if (edges.size() > 301) void'(edges.pop_front());
  end

  function automatic real mhz();
    if (edges.size() < 301) return 0.0;
    return 300.0 * 1000.0 / (edges[300] - edges[0]);
  endfunction

endmodule
