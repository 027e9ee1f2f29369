Pin, clock and reset plan
=========================

The prototype top level ``fh_top`` places ``fh_core`` and ``fh_clocks`` on an
LFE5U-85F-8BG381 (CABGA381). Three PLLs take the 25 MHz board oscillator on
their dedicated input pins. The left and right PLLs each drive their own side's
300 MHz edge clock for the LVDS serializers, and the left PLL also makes the
core and HyperRAM clocks. The third PLL makes the RGMII transmit clock. Eight
RGMII PHYs, the LVDS connector, a HyperRAM and an FT600 USB FIFO use 176 of the
205 bonded I/O. Pin data (banks, PIO sites, PCLKT pins and PLL inputs) is taken
from the Trellis database for the LFE5U-85F at run time.

The plan is kept in ``constraints/pinplan.csv``, ``constraints/banks.csv`` and
``constraints/clocks.csv``. ``scripts/pinplan/pinplan.py`` checks it against the
database and writes ``constraints/fh_top.lpf``. The bank and pin tables below
are printed by the same script, and ``make check-pins`` fails when either
differs from the plan. ``scripts/pinplan/check_lpf.py`` checks that every
port bit of ``fh_top`` has a site and an I/O type.

Banks
-----

Bank 8 holds the configuration flash and is not used, which leaves 192 user
I/O in banks 0 to 3, 6 and 7. HyperRAM has bank 0 to itself at 1.8 V. Every
other bank runs at 2.5 V, because true LVDS outputs need a 2.5 V bank and the
PHYs share the left and right banks with LVDS.

.. csv-table:: Banks
   :header: Bank, Side, VCCIO, Bonded, Used, Contents

   0, top, 1.8 V, 27, 13, "HyperRAM"
   1, top, 2.5 V, 33, 33, "links 0 and 1, link 7 transmit, PHY management, transmit PLL reference"
   2, right, 2.5 V, 34, 34, "right LVDS (8 data pairs and the clock pair), link 5, four USB pins"
   3, right, 2.5 V, 33, 33, "link 6, twenty USB pins, right PLL reference"
   6, left, 2.5 V, 33, 31, "left LVDS (5 data pairs and the clock pair), link 4, link 7 receive, left PLL reference"
   7, left, 2.5 V, 32, 32, "left LVDS (3 data pairs), links 2 and 3, resets"
   8, bottom, not used, 13, 0, "configuration flash"
   all, , , 205, 176, ""

True LVDS outputs exist only on PIO pairs A and B of the left and right banks,
with A as the true pin. Bank 2 has exactly nine A/B pairs, so the right side's
eight data pairs and clock pair fill it. The left side's nine pairs are spread
over banks 6 and 7 because rows 44 and 47, the rows that carry the left PCLKT
pins, are kept for receive clocks.

Every RGMII receive clock and the USB clock enter on a PCLKT pin. Each of banks
1, 2, 3, 6 and 7 has two PCLKT pins, so the left side has four and the top two
(bank 0's pair sits in the 1.8 V bank). The right side has four, but PCLKT2_1
(J19) is the A pin of bank 2's ninth LVDS pair, which leaves three. The nine
clocks need four on the left (links 2, 3, 4 and 7), two on the top (links 0
and 1) and three on the right (links 5 and 6 and the USB clock), so every
usable PCLKT pin is taken.

The right banks have 67 pins. LVDS takes 18, links 5 and 6 take 24 and the
right PLL reference takes U16, which leaves 24 for the FT600. Its interface has
25 signals, so SIWU# has no FPGA pin. The board pulls it high (inactive) and
the core's ``usb_siwu_n`` is left unconnected. The left side keeps two pins
free (M5 and P4, the complement of the left PLL input).

Drive strength is left at each standard's default, because the Trellis
bitstream writer sets DRIVE only on 3.3 V pins. Outputs carry SLEWRATE=FAST
except MDC and the HyperRAM reset. The reset inputs and MDIO have pull-ups,
and the HyperRAM data and strobe have pull-downs so that they do not float
while no side drives them.

Pin table
---------

.. csv-table:: Pins
   :header: Port, Pin, Bank, VCCIO, PIO, I/O type, Dir, Role, Clock-capable

   ``ref_clk_left``, P3, 6, 2.5 V, PL92C, LVCMOS25, in, "25 MHz reference, left PLL", LLC_GPLL0T_IN
   ``ref_clk_right``, U16, 3, 2.5 V, PR92C, LVCMOS25, in, "25 MHz reference, right PLL", LRC_GPLL0T_IN
   ``ref_clk_top``, A19, 1, 2.5 V, PT121A, LVCMOS25, in, "25 MHz reference, transmit PLL", URC_GPLL1T_IN
   ``reset_n``, A4, 7, 2.5 V, PL11A, LVCMOS25, in, "board reset, all domains", ULC_GPLL0T_IN
   ``core_reset_n``, A5, 7, 2.5 V, PL11B, LVCMOS25, in, "core domain reset", ULC_GPLL0C_IN
   ``rgmii_rxc[0]``, D11, 1, 2.5 V, PT69A, LVCMOS25, in, "link 0 receive clock", PCLKT1_1
   ``rgmii_rx_ctl[0]``, E11, 1, 2.5 V, PT69B, LVCMOS25, in, "link 0 receive control", no
   ``rgmii_rxd[0]``, D12, 1, 2.5 V, PT74A, LVCMOS25, in, "link 0 receive data 0", no
   ``rgmii_rxd[1]``, E12, 1, 2.5 V, PT74B, LVCMOS25, in, "link 0 receive data 1", no
   ``rgmii_rxd[2]``, A12, 1, 2.5 V, PT76A, LVCMOS25, in, "link 0 receive data 2", no
   ``rgmii_rxd[3]``, A13, 1, 2.5 V, PT76B, LVCMOS25, in, "link 0 receive data 3", no
   ``rgmii_txc[0]``, A14, 1, 2.5 V, PT83A, LVCMOS25, out, "link 0 transmit clock", no
   ``rgmii_tx_ctl[0]``, C14, 1, 2.5 V, PT83B, LVCMOS25, out, "link 0 transmit control", no
   ``rgmii_txd[0]``, D14, 1, 2.5 V, PT85A, LVCMOS25, out, "link 0 transmit data 0", no
   ``rgmii_txd[1]``, E14, 1, 2.5 V, PT85B, LVCMOS25, out, "link 0 transmit data 1", no
   ``rgmii_txd[2]``, A15, 1, 2.5 V, PT103A, LVCMOS25, out, "link 0 transmit data 2", no
   ``rgmii_txd[3]``, B15, 1, 2.5 V, PT105A, LVCMOS25, out, "link 0 transmit data 3", no
   ``rgmii_rxc[1]``, B12, 1, 2.5 V, PT71A, LVCMOS25, in, "link 1 receive clock", PCLKT1_0
   ``rgmii_rx_ctl[1]``, C12, 1, 2.5 V, PT71B, LVCMOS25, in, "link 1 receive control", no
   ``rgmii_rxd[4]``, B13, 1, 2.5 V, PT78A, LVCMOS25, in, "link 1 receive data 0", no
   ``rgmii_rxd[5]``, C13, 1, 2.5 V, PT78B, LVCMOS25, in, "link 1 receive data 1", no
   ``rgmii_rxd[6]``, D13, 1, 2.5 V, PT80A, LVCMOS25, in, "link 1 receive data 2", no
   ``rgmii_rxd[7]``, E13, 1, 2.5 V, PT80B, LVCMOS25, in, "link 1 receive data 3", no
   ``rgmii_txc[1]``, C15, 1, 2.5 V, PT105B, LVCMOS25, out, "link 1 transmit clock", no
   ``rgmii_tx_ctl[1]``, D15, 1, 2.5 V, PT107A, LVCMOS25, out, "link 1 transmit control", no
   ``rgmii_txd[4]``, E15, 1, 2.5 V, PT107B, LVCMOS25, out, "link 1 transmit data 0", no
   ``rgmii_txd[5]``, A16, 1, 2.5 V, PT110A, LVCMOS25, out, "link 1 transmit data 1", no
   ``rgmii_txd[6]``, B16, 1, 2.5 V, PT110B, LVCMOS25, out, "link 1 transmit data 2", no
   ``rgmii_txd[7]``, C16, 1, 2.5 V, PT112A, LVCMOS25, out, "link 1 transmit data 3", no
   ``rgmii_rxc[2]``, G3, 7, 2.5 V, PL44A, LVCMOS25, in, "link 2 receive clock", PCLKT7_1
   ``rgmii_rx_ctl[2]``, F3, 7, 2.5 V, PL44B, LVCMOS25, in, "link 2 receive control", no
   ``rgmii_rxd[8]``, H5, 7, 2.5 V, PL41C, LVCMOS25, in, "link 2 receive data 0", no
   ``rgmii_rxd[9]``, H3, 7, 2.5 V, PL41D, LVCMOS25, in, "link 2 receive data 1", no
   ``rgmii_rxd[10]``, D2, 7, 2.5 V, PL38C, LVCMOS25, in, "link 2 receive data 2", no
   ``rgmii_rxd[11]``, E1, 7, 2.5 V, PL38D, LVCMOS25, in, "link 2 receive data 3", no
   ``rgmii_txc[2]``, B2, 7, 2.5 V, PL35C, LVCMOS25, out, "link 2 transmit clock", no
   ``rgmii_tx_ctl[2]``, C2, 7, 2.5 V, PL35D, LVCMOS25, out, "link 2 transmit control", no
   ``rgmii_txd[8]``, F4, 7, 2.5 V, PL20A, LVCMOS25, out, "link 2 transmit data 0", no
   ``rgmii_txd[9]``, E3, 7, 2.5 V, PL20B, LVCMOS25, out, "link 2 transmit data 1", no
   ``rgmii_txd[10]``, E5, 7, 2.5 V, PL20C, LVCMOS25, out, "link 2 transmit data 2", no
   ``rgmii_txd[11]``, F5, 7, 2.5 V, PL20D, LVCMOS25, out, "link 2 transmit data 3", no
   ``rgmii_rxc[3]``, F2, 7, 2.5 V, PL44C, LVCMOS25, in, "link 3 receive clock", PCLKT7_0
   ``rgmii_rx_ctl[3]``, E2, 7, 2.5 V, PL44D, LVCMOS25, in, "link 3 receive control", no
   ``rgmii_rxd[12]``, E4, 7, 2.5 V, PL17A, LVCMOS25, in, "link 3 receive data 0", no
   ``rgmii_rxd[13]``, D5, 7, 2.5 V, PL17B, LVCMOS25, in, "link 3 receive data 1", no
   ``rgmii_rxd[14]``, C3, 7, 2.5 V, PL17C, LVCMOS25, in, "link 3 receive data 2", no
   ``rgmii_rxd[15]``, D3, 7, 2.5 V, PL17D, LVCMOS25, in, "link 3 receive data 3", no
   ``rgmii_txc[3]``, C4, 7, 2.5 V, PL14A, LVCMOS25, out, "link 3 transmit clock", no
   ``rgmii_tx_ctl[3]``, B4, 7, 2.5 V, PL14B, LVCMOS25, out, "link 3 transmit control", no
   ``rgmii_txd[12]``, A3, 7, 2.5 V, PL14C, LVCMOS25, out, "link 3 transmit data 0", no
   ``rgmii_txd[13]``, B3, 7, 2.5 V, PL14D, LVCMOS25, out, "link 3 transmit data 1", no
   ``rgmii_txd[14]``, B5, 7, 2.5 V, PL11C, LVCMOS25, out, "link 3 transmit data 2", no
   ``rgmii_txd[15]``, C5, 7, 2.5 V, PL11D, LVCMOS25, out, "link 3 transmit data 3", no
   ``rgmii_rxc[4]``, G2, 6, 2.5 V, PL47A, LVCMOS25, in, "link 4 receive clock", PCLKT6_1
   ``rgmii_rx_ctl[4]``, F1, 6, 2.5 V, PL47B, LVCMOS25, in, "link 4 receive control", no
   ``rgmii_rxd[16]``, J3, 6, 2.5 V, PL50C, LVCMOS25, in, "link 4 receive data 0", no
   ``rgmii_rxd[17]``, K3, 6, 2.5 V, PL50D, LVCMOS25, in, "link 4 receive data 1", no
   ``rgmii_rxd[18]``, H1, 6, 2.5 V, PL53C, LVCMOS25, in, "link 4 receive data 2", no
   ``rgmii_rxd[19]``, K1, 6, 2.5 V, PL53D, LVCMOS25, in, "link 4 receive data 3", no
   ``rgmii_txc[4]``, L4, 6, 2.5 V, PL56C, LVCMOS25, out, "link 4 transmit clock", no
   ``rgmii_tx_ctl[4]``, L5, 6, 2.5 V, PL56D, LVCMOS25, out, "link 4 transmit control", no
   ``rgmii_txd[16]``, N4, 6, 2.5 V, PL83C, LVCMOS25, out, "link 4 transmit data 0", no
   ``rgmii_txd[17]``, P5, 6, 2.5 V, PL83D, LVCMOS25, out, "link 4 transmit data 1", no
   ``rgmii_txd[18]``, L3, 6, 2.5 V, PL86C, LVCMOS25, out, "link 4 transmit data 2", no
   ``rgmii_txd[19]``, L2, 6, 2.5 V, PL86D, LVCMOS25, out, "link 4 transmit data 3", no
   ``rgmii_rxc[5]``, J20, 2, 2.5 V, PR44C, LVCMOS25, in, "link 5 receive clock", PCLKT2_0
   ``rgmii_rx_ctl[5]``, K20, 2, 2.5 V, PR44D, LVCMOS25, in, "link 5 receive control", no
   ``rgmii_rxd[20]``, J18, 2, 2.5 V, PR41C, LVCMOS25, in, "link 5 receive data 0", no
   ``rgmii_rxd[21]``, K18, 2, 2.5 V, PR41D, LVCMOS25, in, "link 5 receive data 1", no
   ``rgmii_rxd[22]``, F20, 2, 2.5 V, PR38C, LVCMOS25, in, "link 5 receive data 2", no
   ``rgmii_rxd[23]``, G20, 2, 2.5 V, PR38D, LVCMOS25, in, "link 5 receive data 3", no
   ``rgmii_txc[5]``, D20, 2, 2.5 V, PR35C, LVCMOS25, out, "link 5 transmit clock", no
   ``rgmii_tx_ctl[5]``, E19, 2, 2.5 V, PR35D, LVCMOS25, out, "link 5 transmit control", no
   ``rgmii_txd[20]``, J17, 2, 2.5 V, PR20C, LVCMOS25, out, "link 5 transmit data 0", no
   ``rgmii_txd[21]``, J16, 2, 2.5 V, PR20D, LVCMOS25, out, "link 5 transmit data 1", no
   ``rgmii_txd[22]``, G16, 2, 2.5 V, PR17C, LVCMOS25, out, "link 5 transmit data 2", no
   ``rgmii_txd[23]``, H16, 2, 2.5 V, PR17D, LVCMOS25, out, "link 5 transmit data 3", no
   ``rgmii_rxc[6]``, L20, 3, 2.5 V, PR47A, LVCMOS25, in, "link 6 receive clock", PCLKT3_1
   ``rgmii_rx_ctl[6]``, M20, 3, 2.5 V, PR47B, LVCMOS25, in, "link 6 receive control", no
   ``rgmii_rxd[24]``, L16, 3, 2.5 V, PR50A, LVCMOS25, in, "link 6 receive data 0", no
   ``rgmii_rxd[25]``, L17, 3, 2.5 V, PR50B, LVCMOS25, in, "link 6 receive data 1", no
   ``rgmii_rxd[26]``, L18, 3, 2.5 V, PR50C, LVCMOS25, in, "link 6 receive data 2", no
   ``rgmii_rxd[27]``, M18, 3, 2.5 V, PR50D, LVCMOS25, in, "link 6 receive data 3", no
   ``rgmii_txc[6]``, N16, 3, 2.5 V, PR53A, LVCMOS25, out, "link 6 transmit clock", no
   ``rgmii_tx_ctl[6]``, M17, 3, 2.5 V, PR53B, LVCMOS25, out, "link 6 transmit control", no
   ``rgmii_txd[24]``, N18, 3, 2.5 V, PR53C, LVCMOS25, out, "link 6 transmit data 0", no
   ``rgmii_txd[25]``, P17, 3, 2.5 V, PR53D, LVCMOS25, out, "link 6 transmit data 1", no
   ``rgmii_txd[26]``, N17, 3, 2.5 V, PR56A, LVCMOS25, out, "link 6 transmit data 2", no
   ``rgmii_txd[27]``, P16, 3, 2.5 V, PR56B, LVCMOS25, out, "link 6 transmit data 3", no
   ``rgmii_rxc[7]``, H2, 6, 2.5 V, PL47C, LVCMOS25, in, "link 7 receive clock", PCLKT6_0
   ``rgmii_rx_ctl[7]``, G1, 6, 2.5 V, PL47D, LVCMOS25, in, "link 7 receive control", no
   ``rgmii_rxd[28]``, L1, 6, 2.5 V, PL89C, LVCMOS25, in, "link 7 receive data 0", no
   ``rgmii_rxd[29]``, N1, 6, 2.5 V, PL89D, LVCMOS25, in, "link 7 receive data 1", no
   ``rgmii_rxd[30]``, P1, 6, 2.5 V, PL92A, LVCMOS25, in, "link 7 receive data 2", no
   ``rgmii_rxd[31]``, P2, 6, 2.5 V, PL92B, LVCMOS25, in, "link 7 receive data 3", no
   ``rgmii_txc[7]``, D16, 1, 2.5 V, PT112B, LVCMOS25, out, "link 7 transmit clock", no
   ``rgmii_tx_ctl[7]``, B17, 1, 2.5 V, PT114A, LVCMOS25, out, "link 7 transmit control", no
   ``rgmii_txd[28]``, C17, 1, 2.5 V, PT114B, LVCMOS25, out, "link 7 transmit data 0", no
   ``rgmii_txd[29]``, A17, 1, 2.5 V, PT116A, LVCMOS25, out, "link 7 transmit data 1", no
   ``rgmii_txd[30]``, B18, 1, 2.5 V, PT116B, LVCMOS25, out, "link 7 transmit data 2", no
   ``rgmii_txd[31]``, A18, 1, 2.5 V, PT119A, LVCMOS25, out, "link 7 transmit data 3", no
   ``mdc``, B19, 1, 2.5 V, PT119B, LVCMOS25, out, "management clock, 2.08 MHz while a frame runs", no
   ``mdio``, B20, 1, 2.5 V, PT121B, LVCMOS25, inout, "management data, shared by the eight PHYs", URC_GPLL1C_IN
   ``lvds_left_data[0]``, A2, 7, 2.5 V, PL35A, LVDS, out, "left pair 0, lane 0", no
   ``lvds_left_data[0] (B)``, B1, 7, 2.5 V, PL35B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[1]``, C1, 7, 2.5 V, PL38A, LVDS, out, "left pair 1, lane 0", no
   ``lvds_left_data[1] (B)``, D1, 7, 2.5 V, PL38B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[2]``, H4, 7, 2.5 V, PL41A, LVDS, out, "left pair 2, lane 1", no
   ``lvds_left_data[2] (B)``, G5, 7, 2.5 V, PL41B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[3]``, J4, 6, 2.5 V, PL50A, LVDS, out, "left pair 3, lane 1", no
   ``lvds_left_data[3] (B)``, J5, 6, 2.5 V, PL50B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[4]``, K4, 6, 2.5 V, PL56A, LVDS, out, "left pair 4, lane 2", no
   ``lvds_left_data[4] (B)``, K5, 6, 2.5 V, PL56B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[5]``, M4, 6, 2.5 V, PL83A, LVDS, out, "left pair 5, lane 2", no
   ``lvds_left_data[5] (B)``, N5, 6, 2.5 V, PL83B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[6]``, N3, 6, 2.5 V, PL86A, LVDS, out, "left pair 6, lane 3", no
   ``lvds_left_data[6] (B)``, M3, 6, 2.5 V, PL86B, LVDS, out, "complement of the pair", no
   ``lvds_left_data[7]``, N2, 6, 2.5 V, PL89A, LVDS, out, "left pair 7, lane 3", no
   ``lvds_left_data[7] (B)``, M1, 6, 2.5 V, PL89B, LVDS, out, "complement of the pair", no
   ``lvds_left_clk``, K2, 6, 2.5 V, PL53A, LVDS, out, "left forwarded clock", no
   ``lvds_left_clk (B)``, J1, 6, 2.5 V, PL53B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[0]``, C18, 2, 2.5 V, PR11A, LVDS, out, "right pair 0, lane 4", URC_GPLL0T_IN
   ``lvds_right_data[0] (B)``, D17, 2, 2.5 V, PR11B, LVDS, out, "complement of the pair", URC_GPLL0C_IN
   ``lvds_right_data[1]``, D18, 2, 2.5 V, PR14A, LVDS, out, "right pair 1, lane 4", no
   ``lvds_right_data[1] (B)``, E17, 2, 2.5 V, PR14B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[2]``, F17, 2, 2.5 V, PR17A, LVDS, out, "right pair 2, lane 5", no
   ``lvds_right_data[2] (B)``, G18, 2, 2.5 V, PR17B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[3]``, H18, 2, 2.5 V, PR20A, LVDS, out, "right pair 3, lane 5", no
   ``lvds_right_data[3] (B)``, H17, 2, 2.5 V, PR20B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[4]``, C20, 2, 2.5 V, PR35A, LVDS, out, "right pair 4, lane 6", no
   ``lvds_right_data[4] (B)``, D19, 2, 2.5 V, PR35B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[5]``, E20, 2, 2.5 V, PR38A, LVDS, out, "right pair 5, lane 6", no
   ``lvds_right_data[5] (B)``, F19, 2, 2.5 V, PR38B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[6]``, G19, 2, 2.5 V, PR41A, LVDS, out, "right pair 6, lane 7", no
   ``lvds_right_data[6] (B)``, H20, 2, 2.5 V, PR41B, LVDS, out, "complement of the pair", no
   ``lvds_right_data[7]``, J19, 2, 2.5 V, PR44A, LVDS, out, "right pair 7, lane 7", PCLKT2_1
   ``lvds_right_data[7] (B)``, K19, 2, 2.5 V, PR44B, LVDS, out, "complement of the pair", no
   ``lvds_right_clk``, K16, 2, 2.5 V, PR29A, LVDS, out, "right forwarded clock", no
   ``lvds_right_clk (B)``, K17, 2, 2.5 V, PR29B, LVDS, out, "complement of the pair", no
   ``hram_ck_p``, C6, 0, 1.8 V, PT11A, LVCMOS18, out, "HyperRAM clock", no
   ``hram_ck_n``, C7, 0, 1.8 V, PT11B, LVCMOS18, out, "HyperRAM clock complement", no
   ``hram_cs_n``, E6, 0, 1.8 V, PT6A, LVCMOS18, out, "HyperRAM chip select", no
   ``hram_reset_n``, D6, 0, 1.8 V, PT6B, LVCMOS18, out, "HyperRAM reset", no
   ``hram_dq[0]``, E7, 0, 1.8 V, PT9A, LVCMOS18, inout, "HyperRAM data 0", no
   ``hram_dq[1]``, D7, 0, 1.8 V, PT9B, LVCMOS18, inout, "HyperRAM data 1", no
   ``hram_dq[2]``, E8, 0, 1.8 V, PT13A, LVCMOS18, inout, "HyperRAM data 2", no
   ``hram_dq[3]``, D8, 0, 1.8 V, PT13B, LVCMOS18, inout, "HyperRAM data 3", no
   ``hram_dq[4]``, C8, 0, 1.8 V, PT15A, LVCMOS18, inout, "HyperRAM data 4", no
   ``hram_dq[5]``, B8, 0, 1.8 V, PT15B, LVCMOS18, inout, "HyperRAM data 5", no
   ``hram_dq[6]``, A7, 0, 1.8 V, PT18A, LVCMOS18, inout, "HyperRAM data 6", no
   ``hram_dq[7]``, A8, 0, 1.8 V, PT18B, LVCMOS18, inout, "HyperRAM data 7", no
   ``hram_rwds``, D9, 0, 1.8 V, PT20A, LVCMOS18, inout, "HyperRAM data strobe", no
   ``usb_clk``, L19, 3, 2.5 V, PR47C, LVCMOS25, in, "FT600 clock", PCLKT3_0
   ``usb_data[0]``, N19, 3, 2.5 V, PR83A, LVCMOS25, inout, "FT600 data 0", no
   ``usb_data[1]``, N20, 3, 2.5 V, PR83B, LVCMOS25, inout, "FT600 data 1", no
   ``usb_data[2]``, P19, 3, 2.5 V, PR83C, LVCMOS25, inout, "FT600 data 2", no
   ``usb_data[3]``, P18, 3, 2.5 V, PR83D, LVCMOS25, inout, "FT600 data 3", no
   ``usb_data[4]``, P20, 3, 2.5 V, PR86A, LVCMOS25, inout, "FT600 data 4", no
   ``usb_data[5]``, R20, 3, 2.5 V, PR86B, LVCMOS25, inout, "FT600 data 5", no
   ``usb_data[6]``, T20, 3, 2.5 V, PR86C, LVCMOS25, inout, "FT600 data 6", no
   ``usb_data[7]``, U20, 3, 2.5 V, PR86D, LVCMOS25, inout, "FT600 data 7", no
   ``usb_data[8]``, T19, 3, 2.5 V, PR89A, LVCMOS25, inout, "FT600 data 8", no
   ``usb_data[9]``, R18, 3, 2.5 V, PR89B, LVCMOS25, inout, "FT600 data 9", no
   ``usb_data[10]``, U19, 3, 2.5 V, PR89C, LVCMOS25, inout, "FT600 data 10", no
   ``usb_data[11]``, T18, 3, 2.5 V, PR89D, LVCMOS25, inout, "FT600 data 11", no
   ``usb_data[12]``, U18, 3, 2.5 V, PR92A, LVCMOS25, inout, "FT600 data 12", no
   ``usb_data[13]``, U17, 3, 2.5 V, PR92B, LVCMOS25, inout, "FT600 data 13", no
   ``usb_data[14]``, R16, 3, 2.5 V, PR56C, LVCMOS25, inout, "FT600 data 14", no
   ``usb_data[15]``, R17, 3, 2.5 V, PR56D, LVCMOS25, inout, "FT600 data 15", no
   ``usb_be[0]``, M19, 3, 2.5 V, PR47D, LVCMOS25, inout, "FT600 byte enable 0", no
   ``usb_be[1]``, T16, 3, 2.5 V, PR77A, LVCMOS25, inout, "FT600 byte enable 1", no
   ``usb_rxf_n``, T17, 3, 2.5 V, PR92D, LVCMOS25, in, "FT600 receive FIFO not empty", LRC_GPLL0C_IN
   ``usb_txe_n``, F18, 2, 2.5 V, PR14D, LVCMOS25, in, "FT600 transmit FIFO not full", no
   ``usb_rd_n``, E16, 2, 2.5 V, PR11C, LVCMOS25, out, "FT600 read strobe", no
   ``usb_wr_n``, F16, 2, 2.5 V, PR11D, LVCMOS25, out, "FT600 write strobe", no
   ``usb_oe_n``, E18, 2, 2.5 V, PR14C, LVCMOS25, out, "FT600 bus turnaround", no

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``ref_clk_left``, ``ref_clk_right``, ``ref_clk_top``
     - 25 MHz
     - oscillator on P3, U16 and A19
     - dedicated PLL inputs
   * - ``eclk_left``
     - 300 MHz
     - left PLL CLKOP, left bridge, ECLKSYNCB
     - edge clock, banks 6 and 7
   * - ``eclk_right``
     - 300 MHz
     - right PLL CLKOP, right bridge, ECLKSYNCB
     - edge clock, bank 2
   * - ``sclk_left``, ``sclk_right``
     - 150 MHz
     - CLKDIVF of each side's edge clock
     - primary
   * - ``core_clk``
     - 50 MHz
     - left PLL CLKOS
     - primary
   * - ``hram_clk``, ``hram_clk_90``
     - 100 MHz
     - left PLL CLKOS2 and CLKOS3 (90 degrees later)
     - primary
   * - ``tx_clk``
     - 125 MHz
     - transmit PLL CLKOP
     - primary
   * - ``rx_clk[7:0]``
     - 125 MHz
     - RXC of each PHY on a PCLKT pin
     - primary
   * - ``usb_clk``
     - 100 MHz
     - FT600 CLK on a PCLKT pin
     - primary

The design uses 15 of the 16 primary clocks: ``sclk_left``, ``sclk_right``,
``core_clk``, ``hram_clk``, ``hram_clk_90``, ``tx_clk``, eight receive clocks
and ``usb_clk``. The edge clocks and the PLL references use dedicated routing
and no primary clock. A 125 MHz output cannot share a VCO with 300 MHz inside
the 400 to 800 MHz VCO range (the common multiple is 1,500 MHz), so
``tx_clk`` has its own PLL.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Site
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Output
     - DIV
     - CPHASE
     - FPHASE
   * - left
     - EHXPLL_LL
     - 1
     - 12
     - 600 MHz
     - CLKOP, ``eclk_left_in``
     - 2
     - 1
     - 0
   * -
     -
     -
     -
     -
     - CLKOS, ``core_clk``
     - 12
     - 11
     - 0
   * -
     -
     -
     -
     -
     - CLKOS2, ``hram_clk``
     - 6
     - 5
     - 0
   * -
     -
     -
     -
     -
     - CLKOS3, ``hram_clk_90``
     - 6
     - 6
     - 4
   * - right
     - EHXPLL_LR
     - 1
     - 12
     - 600 MHz
     - CLKOP, ``eclk_right_in``
     - 2
     - 1
     - 0
   * - transmit
     - EHXPLL_UR
     - 1
     - 5
     - 625 MHz
     - CLKOP, ``tx_clk``
     - 5
     - 4
     - 0

Every PLL feeds back from CLKOP. CPHASE = DIV - 1 is zero phase, and each
FPHASE step is an eighth of a VCO cycle (208 ps at 600 MHz). CLKOS3 is 1.5 VCO
cycles (2.5 ns) after CLKOS2, which is 90 degrees at 100 MHz. The two HyperRAM
clocks share a divider value, so their offset does not depend on the zero-phase
convention. The other outputs feed only asynchronous crossings.

PLL and edge-clock placement
----------------------------

A PLL is placed by its reference pin. P3 is LLC_GPLL0T_IN and places the left
PLL at EHXPLL_LL, U16 is LRC_GPLL0T_IN and places the right PLL at EHXPLL_LR,
and A19 is URC_GPLL1T_IN and places the transmit PLL at EHXPLL_UR. EHXPLL_UL
is not used. A reference that reached a PLL through the fabric would cost a
primary clock and add an unknown delay, so each PLL has its own pin.

An edge clock can be driven only by a PLL at a corner of its own side. Each
side's CLKOP enters that side's ECLKBRIDGECS (CLK0, SEL low), the ECLKSYNCB of
``fh_clocks`` follows the bridge and is placed on the bridge's synchronizer
(BRGECLKSYNC), and the bridge output drives the edge clock of both banks of
the side. On the left this carries ``eclk_left`` into banks 6 and 7. The right
side needs only bank 2 but takes the same path, so both edge clocks pass
through the same kind of resources. Each side's CLKDIVF takes the stopped edge
clock and drives that side's ``sclk`` onto a primary clock.

Clock and reset domains
-----------------------

Every domain reset is low active. Each domain has its own
``cell_reset_sync`` (two flops of the domain clock), which asserts
asynchronously and releases on the second edge of the domain clock after its
request is released. ``reset_n`` and the three PLL locks are combined into
``global_rst_n``, which is part of every request. A ``SOFT_RESET`` bit
takes part in one request through a ``core_clk`` register of ``fh_core``
that follows it a cycle later. The registers of the two egress sides also
follow the start-up's ``side_clear``, so each request still leaves one core
register. The core clears ``SOFT_RESET`` and these registers on its own
reset, so a core reset releases any domain held by a soft reset and reaches
no other domain. A domain whose clock is stopped (an
edge clock during start-up) leaves reset only when its clock runs again.

A synchronizer that drives every clear pin of its domain spreads one net over
the whole area of the domain. In the egress side and HyperRAM domains, whose
units lie far apart, that net was the worst path of ``sclk_left`` and
``sclk_right`` on seeds 1, 2 and 4 and of ``hram_clk`` on seed 4 of run
release-2.1-2 (commit 9da53b5), with 0.42 ns and 0.28 ns of slack at worst.
Each unit of these three domains therefore takes the reset through a reset
stage (``fh_reset_stage``, cell library manual) instead: one flop of the
domain clock that takes the synchronized reset as data and that the domain's
request clears at once, together with the synchronizer. The synchronizer
drives only the stages, and each stage drives one unit. A unit enters reset
with its domain's synchronizer and leaves it one edge later. ``fh_clocks``
gives ``fh_core`` the three requests for the stages, and the floorplan holds
the stage of each egress side in the middle of its side (implementation flow
manual, Floorplan). In run pnr-18 (working tree of commit 9a6c090) the worst
path from a stage to a clear pin takes at most 3.99 ns of 6.67 on ``sclk_left`` and ``sclk_right`` and 4.74 ns of 10
on ``hram_clk``. The only reset net still the worst path of a clock is the
clear of the CK enable from ``u_reset_90`` on ``hram_clk_90`` (seeds 2 to 4,
1.74 to 2.05 ns of a 5 ns half period), one net inside the PHY.

.. list-table:: Clock and reset domains
   :header-rows: 1
   :widths: 14 22 8 18 18 20

   * - Domain
     - Source
     - MHz
     - Reset request
     - Synchronizer, reset net
     - Reset of the domain alone
   * - ``core_clk``
     - left PLL CLKOS (VCO / 12)
     - 50
     - ``global_rst_n``, ``core_reset_n`` pin
     - ``u_sync_core`` of ``fh_clocks`` (``core_rst_n``), then one
       ``cell_reset_sync`` per unit in ``fh_core`` (``unit_rst_n[15:0]``).
       Besides, ``u_sync_core_global`` takes ``global_rst_n`` alone
       (``core_global_rst_n``) and sets the start-up's alignment flag
     - as the specification's Resets table. Besides, ``SOFT_RESET`` clears,
       an MDIO frame in progress is cut off and the trace ring is emptied
   * - ``tx_clk``
     - transmit PLL CLKOP (VCO / 5)
     - 125
     - ``global_rst_n``, ``SOFT_RESET[8]``
     - ``u_sync_tx`` (``tx_rst_n``), then one synchronizer in each link
     - as the specification's Resets table
   * - ``rx_clk[i]`` (``rgmii_rxc[i]``)
     - RXC of PHY i on a PCLKT pin
     - 125
     - ``global_rst_n``, ``SOFT_RESET[i]``
     - ``u_sync_rx`` of link i (``rx_rst_n[i]``)
     - as the specification's Resets table
   * - ``sclk_left``, ``sclk_right``
     - CLKDIVF of the side's stopped edge clock
     - 150
     - ``global_rst_n``, ``SOFT_RESET[9]`` or ``[10]``, ``side_clear``
     - ``u_sync_sclk_left``, ``u_sync_sclk_right`` (``sclk_*_rst_n``), then
       one ``fh_reset_stage`` each in ``fh_core`` for the egress side. The
       source count of the side's event crossing takes ``global_rst_n``
       alone through a ``cell_reset_sync`` of its own
     - as the specification's Resets table. The divider, the gearing and
       the output register keep running, since only ``div_reset_*`` resets
       them
   * - ``eclk_left``, ``eclk_right``
     - each side's PLL CLKOP, ECLKBRIDGECS and ECLKSYNCB
     - 300
     - none of its own
     - none. ``div_reset_*`` (``fh_startup``, core clock, high active)
       resets the divider, the side's ODDRX2F gearing and the register ahead
       of it, and ``eclk_stop_*`` stops the edge clock
     - no reset alone. A side's ODDRX2F and divider restart only in the
       start-up sequence
   * - ``hram_clk``
     - left PLL CLKOS2 (VCO / 6)
     - 100
     - ``global_rst_n``, ``SOFT_RESET[12]``
     - ``u_sync_hram`` (``hram_rst_n``), then one ``fh_reset_stage`` each
       in ``fh_core`` for the trace unit and the HyperRAM controller and one
       in ``fh_top`` for the pins (``hram_pin_rst_n``). The source counts of
       the trace unit's and the controller's event crossings take
       ``global_rst_n`` alone through a ``cell_reset_sync`` each
     - as the specification's Resets table. The shell forces CS# high,
       turns the DQ and RWDS buffers off and returns the nine delay lines to
       tap 0
   * - ``hram_clk_90``
     - left PLL CLKOS3, 2.5 ns after CLKOS2
     - 100
     - ``hram_pin_rst_n``
     - ``u_reset_90`` of ``fh_hram_phy``
     - no reset alone. With ``hram_clk`` it clears the CK enable, so CK
       stays low and CK# high
   * - ``usb_clk``
     - FT600 CLK on a PCLKT pin
     - 100
     - ``global_rst_n``, ``SOFT_RESET[11]``
     - ``u_sync_usb`` (``usb_rst_n``). The source count of the readout
       event crossing takes ``global_rst_n`` alone through a
       ``cell_reset_sync`` of its own
     - as the specification's Resets table. The host cannot end a reset it
       set through ``SOFT_RESET[11]``, because the bridge is the only
       register bus master, so only a core reset ends it
   * - MDIO clock enable (``mdc``)
     - ``core_clk`` / 24 by a phase counter in ``fh_mdio``
     - 2.08
     - core reset
     - the register block's ``unit_rst_n[15]``
     - no reset alone. A core reset drops MDC and releases MDIO at once,
       so a frame in progress ends short and the PHY waits for the next
       preamble
   * - ``ref_clk_left``, ``ref_clk_right``, ``ref_clk_top``
     - oscillator on P3, U16 and A19
     - 25
     - none
     - none (PLL inputs only, the PLL RST inputs are tied low)
     - a PLL that loses lock resets every domain through ``global_rst_n``

.. list-table:: Reset sources
   :header-rows: 1

   * - Source
     - Domains reset
   * - ``reset_n`` pin, low
     - all
   * - any PLL without lock
     - all
   * - ``core_reset_n`` pin, low
     - ``core_clk`` alone
   * - ``soft_reset[7:0]``
     - ``rx_clk[i]`` for bit i
   * - ``soft_reset[8]``
     - ``tx_clk``
   * - ``soft_reset[9]``, ``soft_reset[10]``
     - ``sclk_left``, ``sclk_right``
   * - ``soft_reset[11]``
     - ``usb_clk``
   * - ``soft_reset[12]``
     - ``hram_clk`` and ``hram_clk_90``

The HyperRAM chip select is the OR of the controller's CS# and the inverted
``hram_pin_rst_n``, so it goes high at the next ``hram_clk`` edge after the
reset asserts, whatever the controller drives. The RGMII capture and launch
registers of ``fh_rgmii`` have no reset. They follow the GMII signals of the
core, whose transmit enable is a register cleared in reset, so TX_CTL is
low from the second ``tx_clk`` edge after a ``tx_clk`` reset asserts.

Serializers and RGMII conversion
--------------------------------

Each LVDS data pair is an ODDRX2F. Pair p of a side sends bits 4p, 4p+1, 4p+2
and 4p+3 of ``egress_*_data`` in that order, D0 first, at 600 Mb/s. The clock
pair is an ODDRX2F with the constant pattern 1, 0, 1, 0, which gives a 300 MHz
clock whose edges fall on the bit boundaries. A DELAYG on the output delays it
by 33 taps (0.83 ns, a quarter of the clock period), which puts every clock
edge in the middle of a bit. Rising edges then fall in bits 4p and 4p+2. No
PLL output is left for a 90 degree edge clock, which would otherwise do this.

RGMII receive data is captured by IDDRX1F on RXC. The rising-edge bit gives
RXD[3:0] and RX_DV, the falling-edge bit gives RXD[7:4] and RX_DV xor RX_ER, so
``gmii_rx_er`` is the xor of the two RX_CTL bits. Transmit data leaves through
ODDRX1F on ``tx_clk``: TXD[3:0] and TX_EN on the rising edge, TXD[7:4] and
TX_EN xor TX_ER on the falling edge. TXC is an ODDRX1F with 1 and 0, aligned
with the data edges.

The PHYs run in RGMII-ID mode and delay both clocks internally. Trellis writes
zero taps for DELAYG's predefined modes (the SCLK_CENTERED setting that would
balance the RXC clock tree is not applied), so the receive data delays carry
an explicit 88 taps. HyperRAM CK is an ODDRX1F on ``hram_clk_90``. Its enable
is retimed on the falling edge of ``hram_clk_90``, so a clock enable launched
by ``hram_clk`` starts CK 12.5 ns later, on a fixed edge.

I/O timing budget
-----------------

Figures marked (assumed) are not from a measurement or a datasheet read for
this design and must be confirmed. Routed figures are from nextpnr on the
prototype top with a place-and-route stand-in for the core, seed 1, unless a
run is named. nextpnr does not time the paths between the pads and the first
or last register, so each budget below includes those registers. Paths
between the I/O registers and the fabric registers beside them lie within one
clock domain and are timed by nextpnr with the rest of the design.

RGMII receive
~~~~~~~~~~~~~

The PHYs must run in RGMII-ID mode with the receive clock delay on, so that
each PHY delays RXC by about 2 ns and RXC reaches the FPGA centred in the
data eye. The board straps or an MDIO write by the host must set this mode
(assumed, the PHY and its straps are not named here). At 125 MHz DDR a bit
lasts 4.0 ns. With the PHY's internal delay the data is valid at least 1.0 ns
before and 1.0 ns after each RXC edge at the FPGA pins (assumed, RGMII 2.0
receiver figures including the board). The 88 taps of
25 ps (assumed) delay the data by 2.2 ns, which is meant to match the RXC
insertion delay from the PCLKT pin through the primary clock tree to the
IDDRX1F (2.2 ns, assumed).

.. list-table:: RGMII receive window at the pins
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - data valid from the PHY
     - 1.00 ns
     - 1.00 ns
   * - capture register with a balanced delay (assumed)
     - -0.52 ns
     - -0.52 ns
   * - delay setting error, tap size and clock tree (assumed)
     - -0.30 ns
     - -0.30 ns
   * - margin
     - 0.18 ns
     - 0.18 ns

The capture register is the IDDRX1F in the I/O cell. Its two outputs are
taken on the next RXC rising edge by the fabric register of ``fh_rgmii``, a
path of a whole 8 ns cycle within ``rgmii_rxc[i]``. The margin is small and
rests on assumed delays, so the receive tap count is a parameter of
``fh_rgmii`` and must be set on the board by sweeping it against frame
errors. A PHY left without its receive clock delay would put RXC on the data
edges and leave no margin.

RGMII transmit
~~~~~~~~~~~~~~

The PHYs must also have their transmit clock delay on (RGMII-ID, assumed as
above). The FPGA then sends TXC edge-aligned with the data, and the PHY's
internal TXC delay (about 2 ns, assumed) centres the clock in the 4 ns bit.
TXC and the data leave from ODDRX1F registers on the same clock. The skew
between them at the pins is 0.30 ns at most (assumed), and the board adds
0.05 ns (assumed), 0.35 ns against the 0.50 ns that RGMII allows a
transmitter, a margin of 0.15 ns. The ODDRX1F take their two bits from the
fabric registers of ``fh_rgmii`` on ``tx_clk``, which are timed with the
rest of ``tx_clk`` (169.8 MHz against 125 on seed 1 of run pnr-16, commit
9725435). A PHY without its transmit clock delay would sample on the data
edges.

LVDS egress within a side
~~~~~~~~~~~~~~~~~~~~~~~~~

A bit lasts 1.667 ns, so the ideal clock offset is 0.833 ns. The data and
clock pairs of a side share one edge clock. The ODDRX2F of each pair takes its
four bits from a register of ``fh_lvds_side`` on ``sclk``, which is timed
with the rest of the side clock (160.4 MHz left and 168.6 MHz right against
150 on seed 1 of run pnr-16, commit 9725435).

.. list-table:: LVDS window at the pins, one side
   :header-rows: 1

   * - Item
     - Before the clock edge
     - After the clock edge
   * - clock delay of 33 taps of 25 ps (assumed)
     - 0.825 ns
     - 0.842 ns
   * - tap size variation of 20% (assumed)
     - -0.165 ns
     - -0.165 ns
   * - pair-to-pair skew of the ODDRX2F outputs
     - -0.160 ns
     - -0.160 ns
   * - pool board receiver setup and hold (assumed)
     - -0.250 ns
     - -0.250 ns
   * - margin
     - 0.250 ns
     - 0.267 ns

The pair-to-pair figure is the tDIA and tDIB of a GDDRX2 aligned transmitter at
400 MHz in "ECP5 and ECP5-5G High-Speed I/O Interface" (DDR clock to out
constraints for transmit interfaces). It is used unchanged at 300 MHz.

LVDS side-to-side skew
~~~~~~~~~~~~~~~~~~~~~~

The pool board captures each side on its own forwarded clock and takes both
sides as one bus without realigning, so the two forwarded clocks must leave
within one bit time (1.667 ns) of each other. The pair-to-pair skew inside a
side belongs to the window of that side above. The skew between the sides
holds only once the start-up sequence has started both dividers on the same
edge clock cycle (Edge clock stop below).

Each side's clock runs from its reference pin through its PLL, bridge,
ECLKSYNCB and the edge clock buffer of each bank to the ODDRX2F, DELAYG and
output buffer of the clock pair. A PLL aligns its CLKFB input with CLKI, so
its CLKOP leads the reference by the CLKFB route. The routed figures below
are from the clock tree dump and ``lvds-skew`` of run lvds-01 (commit
8d6560c, seed 1, routed exactly as the release run of that commit). nextpnr
gives every pip of the edge clock network its database default of 0.05 ns
and no delay to the bank spines or to the cells, so the routed rows show that
both sides take the same number of pips and otherwise only the CLKFB routes
differ. The spine, buffer and cell mismatch is assumed. No ECP5 data sheet
figure for the PLL phase error, PLL jitter or edge clock skew was found in the
documents searched for this design, so those figures stay assumed.

.. list-table:: Routed clock paths, run lvds-01
   :header-rows: 1

   * - Segment
     - Left (ns)
     - Right (ns)
   * - reference pin to CLKI
     - 0.250
     - 0.250
   * - CLKOP to CLKFB, counted negative
     - -0.699
     - -0.651
   * - CLKOP to bridge to ECLKSYNCB
     - 0.200
     - 0.200
   * - ECLKSYNCB to edge clock buffer to ODDRX2F
     - 0.300
     - 0.300
   * - ODDRX2F to pad
     - 0.100
     - 0.100
   * - reference pin to forwarded clock pad
     - 0.151
     - 0.199

.. list-table:: Side-to-side skew, run lvds-01
   :header-rows: 1

   * - Contribution
     - Figure
   * - static phase error of two PLLs, 0.30 ns each (assumed)
     - 0.60 ns
   * - output jitter of two PLLs, 0.10 ns each (assumed)
     - 0.20 ns
   * - oscillator fan-out to P3 and U16 on the board (assumed)
     - 0.10 ns
   * - edge clock spine and buffer mismatch between the sides (assumed)
     - 0.20 ns
   * - ODDRX2F and output buffer mismatch between the sides (assumed)
     - 0.10 ns
   * - clock output delay mismatch, 5% of 33 taps of 25 ps (assumed)
     - 0.04 ns
   * - routed clock paths to ``lvds_left_clk`` and ``lvds_right_clk``
     - 0.05 ns
   * - total, worst case
     - 1.29 ns
   * - margin against one bit time
     - 0.38 ns

``scripts/flow/lvds_skew.py`` holds the assumed figures and adds them to the
routed difference. It fails when the total reaches one bit time, when the
stop releases of a release edge are 1.4 ns or more apart (below), or when a
routed figure cannot be found. A systematic offset found on the board can be
trimmed with the PLL's dynamic phase step of 208 ps, which is tied off in this
version. The simulation model of EHXPLLL accepts a static phase offset, and
the unit testbench runs with the right PLL 0.4 ns late and measures 0.400 ns
between the two forwarded clocks.

Edge clock stop
~~~~~~~~~~~~~~~

Each side has its own stop release, ``fh_stop_release`` in ``fh_clocks``.
It takes its side's ``eclk_stop_*`` request from ``fh_startup`` through a
``cell_sync`` on ``hram_clk``, holds ``release_phase`` in a register of its
own while the request is high, and drives the ECLKSYNCB STOP input from four
kept flip-flops, one on each edge of ``hram_clk`` and ``hram_clk_90``,
through one OR gate. Only the flip-flop of the attempt's release edge follows
the request. The rising ``hram_clk_90`` flip-flop takes the request through a
register on the falling edge of ``hram_clk``, so it releases one
``hram_clk`` period (three edge clock periods) after the 2.5 ns that a direct
path would give, at the same phase against the edge clock. Each release
resets its registers from a ``cell_reset_sync`` of its own on ``hram_clk``,
which takes the core reset request. The request is low whenever that reset
is released, so the release needs no recovery margin, but nextpnr times the
reset into every flip-flop, and one synchronizer shared by both sides could
not reach the far side's falling-edge flip-flop within half a ``hram_clk``
period. The rising ``hram_clk_90`` flip-flop has no reset, because the
cleared register ahead of it clears it on its first edge in reset. The floorplan binds
every cell of a release, its reset synchronizer included, to five logic
tiles beside that side's ECLKSYNCB sites (flow manual, Edge clock stop
releases), so the two releases reach their ECLKSYNCBs after nearly equal
routes.

Each ECLKSYNCB restarts its edge clock on an edge of its own input, and the
divider behind it starts on the first edge after that. The two dividers start
together only if both ECLKSYNCBs see the release on the same edge clock
cycle. The capture edge and the setup and hold of STOP against ECLKI were not
found in any Lattice document available here, so a capture window of 0.1 ns
is assumed.

``hram_clk`` (VCO / 6) and ``hram_clk_90`` (2.5 ns later) are outputs of the
left PLL, whose CLKOP is the left edge clock (VCO / 2), and the right edge
clock is locked to the same reference. A given release edge therefore reaches
each ECLKSYNCB at the same phase of its edge clock at every start-up, and the
four edges are a quarter of an edge clock period (0.833 ns) apart. Let ``x``
be the phase at which the release reaches the right ECLKSYNCB and ``d`` the
difference of the two releases, each against its own edge clock, with the
edge clock phase error between the sides included. The dividers start on
different cycles only when a capture edge falls between ``x`` and ``x + d``,
so the phases that fail form one interval of ``|d|`` plus the capture window
in every period. Four phases a quarter period apart cannot all lie in an
interval shorter than three quarters of a period (2.5 ns), so one of any four
consecutive attempts aligns the sides when the routed difference of the two
releases stays below the figure derived here.

.. list-table:: Release bound
   :header-rows: 1

   * - Contribution
     - Figure
   * - three quarters of an edge clock period
     - 2.500 ns
   * - edge clock phase error between the sides, PLL and board rows of the
       skew budget (assumed)
     - -0.900 ns
   * - ECLKSYNCB capture window (assumed)
     - -0.100 ns
   * - error of the falling edges and of the ``hram_clk_90`` phase (assumed)
     - -0.100 ns
   * - largest routed difference of the two stop releases
     - 1.400 ns

The sequence makes 8 attempts, so every release edge is tried twice. The bound
also keeps the difference below one edge clock period, so no attempt starts
one divider two cycles after the other. ``lvds-skew`` fails the stop path when
the routed difference of any release edge reaches 1.4 ns.

The right side samples the marker on both ``sclk_right`` edges, so a slip of
either divider by one edge clock cycle moves the capture by one half cycle
and fails the check (specification, Start-up sequence). The start-up unit
testbench (``tb_egress_startup``) runs the left divider late on every
attempt (``+left_slip``, which must fail the sequence), on the first attempt
only and on every attempt at the first release edge, which the second
attempt must align. It then sweeps the start-up over the routed stop
difference at 0 ns and at 1.4 ns either way, the right edge clock 0.9 ns
early or late, both edge clocks moved against the release edges in twelve
steps over one edge clock period, and the dividers in step or one edge clock
cycle apart before the start-up. Each of the 144 start-ups must end with the
capture at 513 within four attempts and both sides sending a symbol on its
release cycle, and a difference of 3.56 ns must still fail after eight
attempts. The testbench's clock stop model has no capture window and its
release edges are exact, so the 0.2 ns that the bound keeps for them is
margin there. With the difference set to 2.0 ns, outside the bound, the
sweep fails.

.. list-table:: Start-up sweep, ``tb_egress_startup``
   :header-rows: 1

   * - Attempts to align
     - Start-ups
   * - 1
     - 86
   * - 2
     - 34
   * - 3
     - 12
   * - 4
     - 12
   * - more than 4
     - 0

Run lvds-01 (commit 8d6560c) was routed before this design. Its one merged
stop register (synthesis merged ``eclk_stop_left`` and ``eclk_stop_right``
into ``u_core.u_startup.eclk_stop_right``) reached the two ECLKSYNCBs after
these delays.

.. list-table:: Stop release, run lvds-01
   :header-rows: 1

   * - Figure
     - Left
     - Right
   * - routed stop net to ECLKSYNCB STOP (clock tree dump)
     - 5.965 ns
     - 2.449 ns
   * - report endpoint delay (clock to output and route)
     - 6.360 ns
     - 2.844 ns
   * - edge clock at the ECLKSYNCB input, from the reference pin
     - -0.249 ns
     - -0.201 ns
   * - report delay less edge clock
     - 6.609 ns
     - 3.045 ns

The left ECLKSYNCB saw the release 3.56 ns after the right one, 1.07 edge
clock periods, so the left divider started one or two edge clock cycles late
on every start-up. The marker check of that version sampled on the rising
edge alone, accepted a left divider one cycle late with a capture of 257 (in
whole cycles) and left every left symbol 3.33 ns (two bit times) behind the
right (design review rows 5 and 28). The flow-test design, which places the
two sides with their stop releases on the real pins, has the releases of one
edge at most 0.461 ns apart with the stop floorplan and 1.29 ns without it
(run lvds-02, commit 2ad358d). In the full design the releases of one edge
reached the two ECLKSYNCBs up to 3.288 ns apart when placed freely (release
run of commit e93d31b) and up to 2.581 ns apart with only each stop gate
bound beside its ECLKSYNCB (run pnr-14, commit d535da8). With every cell of
the release bound (run pnr-15, commit 84d9c31) they are at most 0.606 ns
apart on four seeds, and the crossing into the rising ``hram_clk_90``
release is 1.26 to 1.40 ns against its bound of 6.20 ns. On the design with
the control class they are at most 0.510 ns apart on four seeds (run
pnr-16, commit 9725435).

.. list-table:: Stop release, run pnr-15
   :header-rows: 1

   * - Release edge, left less right
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``hram_clk`` falling
     - 0.071 ns
     - 0.071 ns
     - 0.065 ns
     - 0.424 ns
   * - ``hram_clk`` rising
     - -0.148 ns
     - 0.336 ns
     - -0.486 ns
     - -0.019 ns
   * - ``hram_clk_90`` falling
     - 0.145 ns
     - 0.094 ns
     - 0.339 ns
     - -0.248 ns
   * - ``hram_clk_90`` rising
     - 0.089 ns
     - -0.606 ns
     - -0.134 ns
     - 0.343 ns

USB FIFO
~~~~~~~~

The FT600 drives its outputs on its 100 MHz clock and samples the FPGA's
outputs on the same clock (10 ns). DATA, RXF# and TXE# enter input
registers of their pads' I/O cells, each through an input delay of 88 taps
(DELAYG, ``USB_INPUT_DELAY_TAPS`` in ``fh_top``). RD#, OE#, WR# and DATA
leave output registers and the data enable of each DATA and BE pad leaves a
tristate register of its pad's I/O cell, with nothing between register and
buffer. BE is driven high and not read. These are the bridge's pad registers
(cell library manual, Pad registers), and the I/O cell register check
(flow manual) fails the packed and the routed design when one of them is not
in its I/O cell. Every pad path therefore runs through the same cells
whatever the placement, and the budget below needs no routed figure. The
paths between the I/O cell registers and the bridge's logic lie within
``usb_clk`` and are timed by nextpnr with the rest of the design, up to 81
rows across the right side of the die (RXF# at row 92, WR# at row 11). The
bridge builds the next values of WR# and of the data pads from separate
copies of its state, so that the logic of each can be placed beside its
pads. It also builds the data, data enable and queue values for a confirmed
and for a refused word ahead of TXE#, which then selects between them, so
that every pad register lies at most two LUT levels behind the TXE#
register. The queue pointers, queue flags and the trace's sent flag take
the confirmation from a copy of the write edge of their own, so that their
logic is not drawn along the data pads with the selects. The FT600 pin
timing is the same cycle for cycle. The ``usb_clk`` figures are in the
README's release table and the run records.

The figures are these, all for speed grade 8.

* The I/O cell and buffer figures are those of the timing model that
  nextpnr uses, the Project Trellis database installed with it: input
  register setup 0.317 ns and hold 0.258 ns, output register clock to pad
  buffer 1.018 ns, tristate register clock to pad buffer 0.763 ns, LVCMOS25
  pad to input register 0.826 to 0.876 ns, output buffer 1.736 to 1.766 ns
  and tristate buffer 1.747 to 1.940 ns. They are assumed, because the
  searches made for this design found the ECP5 and ECP5-5G Family Data
  Sheet only as cited in "ECP5 and ECP5-5G High-Speed I/O Interface", and
  not its external switching characteristics.
* The ``usb_clk`` insertion delay from the pin (PCLKT3_0) through the
  primary clock tree to the I/O cells is 1.8 to 2.6 ns (assumed, 2.2 ns as
  for the RGMII receive clocks, 0.4 ns either way). nextpnr's routed figure
  is not used, because the global clock pips carry its database default.
* A delay tap is 25 ps, 20% either way (assumed as for the LVDS clock), so
  the 88 taps delay the inputs by 1.76 to 2.64 ns. Trellis writes zero taps
  for DELAYG's predefined modes, so the count is given explicitly.
* The FT600's outputs change 1.0 to 7.0 ns after its clock edge, and it
  needs its inputs 1.0 ns before the edge and 0 ns after it (assumed, 245
  synchronous FIFO interface of the FT600Q-FT601Q IC Datasheet, whose
  timing table was not available here).
* Every board trace, the clock's included, is 0.3 ns, and two traces differ
  by at most 0.1 ns (assumed).

.. list-table:: USB FIFO budget (10 ns period)
   :header-rows: 1

   * - Path
     - Figures
     - Total
     - Margin
   * - DATA, RXF#, TXE# into their input registers, setup at the next edge
     - FT600 7.0 ns, board 0.3 ns, input buffer 0.876 ns, delay 2.64 ns,
       against 10 ns, board clock 0.3 ns and insertion 1.8 ns less setup
       0.317 ns
     - 10.816 ns against 11.783 ns
     - 0.967 ns
   * - DATA, RXF#, TXE# into their input registers, hold at the same edge
     - FT600 1.0 ns, board 0.2 ns, input buffer 0.826 ns, delay 1.76 ns,
       against board clock 0.3 ns and insertion 2.6 ns plus hold 0.258 ns
     - 3.786 ns against 3.158 ns
     - 0.628 ns
   * - OE#, RD#, WR#, DATA to the FT600, setup
     - board clock 0.3 ns, insertion 2.6 ns, output register 1.018 ns,
       output buffer 1.766 ns, board 0.3 ns, FT600 setup 1.0 ns
     - 6.984 ns
     - 3.016 ns
   * - data enables to the FT600, setup
     - board clock 0.3 ns, insertion 2.6 ns, tristate register 0.763 ns,
       tristate buffer 1.940 ns, board 0.3 ns, FT600 setup 1.0 ns
     - 6.903 ns
     - 3.097 ns
   * - OE#, RD#, WR#, DATA and the data enables at the FT600, hold
     - board clock 0.3 ns, insertion 1.8 ns, tristate register 0.763 ns,
       buffer 1.747 ns, board 0.2 ns, against FT600 hold 0 ns
     - 4.810 ns
     - 4.810 ns

The hold row sets the delay. With the input register in the I/O cell the
data must stay at the register until the clock has crossed the insertion
delay, and the FT600's outputs may change 1.0 ns after its edge. Without the
delay the data would reach the register 2.026 ns after the FT600's edge,
1.132 ns before the 3.158 ns that the hold needs. The 88 taps give both
input rows a margin, and any count from 57 to 120 taps keeps both positive
with these figures. The register in the fabric, before this version, hid the
hold behind the routing from the pad, which nextpnr did not time. The tap
count must be checked on the board against the FT600's own figures, like the
RGMII receive delay.

The data enable of a pad falls at the same edge as OE#, both from I/O cell
registers. By the figures above the data pads release the bus 2.510 to 2.703
ns after the clock reaches their I/O cells and OE# falls at its pin 2.754 to
2.784 ns after it, so the FPGA lets go of the bus before the FT600 can see
OE# low. The FT600's output enable time was not available here.

MDIO and MDC
~~~~~~~~~~~~

MDC, MDIO's output and its enable are registers of ``fh_mdio`` on
``core_clk`` in the fabric, and the enable reaches the buffer's T input
through one inverter. MDIO's input enters a two-flop synchronizer. MDC has
a period of 24 core cycles (480 ns), high for 12 and low for 12. The master
changes MDIO one core cycle after MDC falls, 260 ns after the rise, and
samples MDIO through the synchronizer, whose first flop takes the pin two
core cycles (40 ns) before the MDC register rises. The interface timing is
from IEEE 802.3, clause 22 (MDIO timing): MDC period at least 400 ns with
high and low times of at least 160 ns, MDIO setup and hold of 10 ns at the
PHY when the master drives it, and 0 to 300 ns from MDC rising to MDIO valid
when the PHY drives it. Each register-to-pin path may take 0 to 6 ns
(assumed), the pin-to-synchronizer path 0 to 3 ns (assumed), and the board
adds 0 to 2 ns each way for the net shared by eight PHYs (assumed).

.. list-table:: MDIO and MDC budget
   :header-rows: 1

   * - Item
     - Required
     - Available
     - Margin
   * - MDC high and low time
     - 160 ns
     - 240 ns, less 2 ns of duty error at the pins (assumed)
     - 78 ns
   * - MDC period
     - 400 ns
     - 480 ns at the nominal oscillator, 479.98 ns at +50 ppm (assumed oscillator tolerance)
     - 80 ns
   * - write, MDIO setup before MDC rises at the PHY
     - 10 ns
     - 220 ns, less 6 ns of pin skew and 2 ns of board skew
     - 202 ns
   * - write, MDIO hold after MDC rises at the PHY
     - 10 ns
     - 260 ns, less 6 ns of pin skew and 2 ns of board skew
     - 242 ns
   * - read, MDIO valid at the synchronizer after the previous MDC rise
     - 6 + 2 + 300 + 2 + 3 = 313 ns
     - 480 - 40 = 440 ns
     - 127 ns
   * - read, MDIO held after the next MDC rise
     - 0 ns at the PHY
     - 40 ns before the rise, with zero minimum delays
     - 40 ns

The divider of 24 keeps the MDC period 80 ns above the standard's minimum
at any oscillator tolerance; a divider of 20 met it only at or below the
nominal frequency. The board's PHY data sheet has not been read, so its own
MDC limit must be checked. A PHY
address without a PHY reads as all ones through the MDIO pull-up.

HyperRAM
~~~~~~~~

``fh_hram_phy`` carries one 16-bit word per ``hram_clk`` cycle between the
controller and the eight DQ pins and RWDS. Every output leaves through an
ODDRX1F on ``hram_clk``: DQ and RWDS take the word's first byte in the first
half of the cycle and the second byte in the second half, and CS# and RESET#
take the same value in both halves. CK and CK# are ODDRX1F on
``hram_clk_90``, whose enable is retimed on the falling edge of
``hram_clk_90``. The outputs of one controller cycle therefore reach the pins
together in the next cycle, and CK rises 2.5 ns into the first byte and falls
2.5 ns into the second. The output enables of DQ and RWDS are registers on the
same ``hram_clk`` edge as the ODDRX1F data and drive the buffers' T inputs from
the fabric. The controller raises them one cycle before the first driven word
and drops them after the last, so the fabric route has a whole cycle on either
side.

Each of the nine inputs passes a DELAYF and an IDDRX1F on ``hram_clk``, and a
fabric register follows, so a sample pair reaches the controller two cycles
after its rising sample. The DELAYF lines start at tap 0 (LOADN low in reset)
and step one tap at each falling edge of MOVE, up when DIRECTION is 0. The PHY
walks all nine lines together towards ``hram_read_delay``, one tap every two
cycles, and raises ``hram_delay_ready`` one cycle after the last step. A walk
across the whole line takes 254 cycles.

The enable crossing from ``hram_clk`` to the falling edge of ``hram_clk_90``
is one register-to-register path between two outputs of the left PLL. It is
launched by a ``hram_clk`` rising edge and captured 7.5 ns later. The rising
edge of ``hram_clk_90`` 2.5 ns after the launch is shorter than the routed
path, and a capture on it would not be a fixed edge. The crossing check
classes the path as one between fixed-phase related clocks and bounds its
routed delay and setup by 7.5 ns less 1.3 ns of clock uncertainty, 6.2 ns
(Crossing check in the flow manual).

Write timing
^^^^^^^^^^^^

CK is centred in each 5 ns byte. The figures below are in nanoseconds at the
device pins.

.. list-table:: HyperRAM write window
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - CK edge from the byte edges
     - 2.50
     - 2.50
   * - device input setup and hold (assumed)
     - -1.00
     - -1.00
   * - phase error between CLKOS2 and CLKOS3 (assumed)
     - -0.10
     - -0.10
   * - clock tree skew between ``hram_clk`` and ``hram_clk_90`` in bank 0
       (assumed)
     - -0.20
     - -0.20
   * - output skew between ODDRX1F pins of one bank (assumed)
     - -0.20
     - -0.20
   * - board skew between CK and DQ (assumed)
     - -0.10
     - -0.10
   * - duty cycle error of the half-cycle bytes (assumed)
     - -0.20
     - -0.20
   * - margin
     - 0.70
     - 0.70

Read capture
^^^^^^^^^^^^

The device drives each byte and RWDS ``tCKD`` after the CK edge, 1.0 to
5.5 ns, with DQ within 0.45 ns of RWDS (data sheet). The byte reaches the
IDDRX1F ``s = 2.5 + 1.5 + 0.3 + tCKD + 0.3 + 1.2 = 5.8 + tCKD`` ns after the
``hram_clk`` edge that starts its word slot: CK's quarter cycle, the CK
output path (1.5, assumed), the board out and back (0.3 each, assumed) and
the input path at tap 0 (1.2, assumed). The clock insertion at the ODDRX1F
and the IDDRX1F is taken as equal (assumed). The nine input paths of bank 0
and their board traces differ by up to 0.3 ns (assumed), so a DQ line can
reach the IDDRX1F up to 0.45 + 0.3 = 0.75 ns before or after RWDS. A sample
is taken every 5 ns and is good when it lies at least 0.4 ns inside a byte
(IDDRX1F setup or hold 0.2 and clock jitter and duty error 0.2, assumed), so
each line has a good window of 4.2 ns per byte. The nine lines together have
one of 4.2 - 2 x 0.75 = 2.7 ns. A delay of ``d`` ns moves the byte later
against the sample edges. The calibration samples ``d`` from 0 to 3.1 ns
(taps 0 to 124 at 25 ps, assumed).

``x`` below is the sample edge's distance from the start of the byte that it
takes as the first byte of a word. The margin on each side is the smallest
``x`` or ``5 - x`` of the nine lines, less 0.4 ns for the sampler. The table
takes the 25 ps taps, one DQ line 0.75 ns ahead of RWDS and another 0.75 ns
behind it, and the runs that the pattern check sees.

.. list-table:: HyperRAM read capture after calibration
   :header-rows: 1

   * - tCKD
     - s
     - normal run
     - swapped run
     - chosen
     - x (RWDS)
     - early margin
     - late margin
   * - 1.0
     - 6.8
     - 0 to 2.0
     - none
     - normal, 0.40 (tap 16)
     - 2.80
     - 1.65
     - 1.05
   * - 2.0
     - 7.8
     - 0 to 1.0
     - none
     - normal, 0 (tap 0)
     - 2.20
     - 1.05
     - 1.65
   * - 2.65
     - 8.45
     - 0 to 0.4
     - 2.8 to 3.1
     - normal, 0 (tap 0)
     - 1.55
     - 0.40
     - 2.30
   * - 2.7
     - 8.5
     - 0 to 0.3
     - 2.7 to 3.1
     - swapped, 3.1 (tap 124)
     - 3.40
     - 2.25
     - 0.45
   * - 4.0
     - 9.8
     - none
     - 1.4 to 3.1
     - swapped, 3.0 (tap 120)
     - 2.20
     - 1.05
     - 1.65
   * - 5.5
     - 11.3
     - none
     - 0 to 2.5
     - swapped, 0.90 (tap 36)
     - 2.80
     - 1.65
     - 1.05

The 3.1 ns reach is shorter than the 5 ns bit, so for most ``tCKD`` the line
ends cut the runs, and the far edge of the window is not seen. A run cut by
a line end is therefore sampled a fixed distance ``D`` from the edge it shows,
or at the line end when it is shorter than ``D``. With the pattern checked,
the observed edge is that of the nine lines together, and a sample ``D``
from it keeps ``min(D, 2.7 - D)`` from the edges of the narrowest window. With
RWDS alone (a full ring) the observed edge is that of RWDS, and the DQ lines
keep ``min(D - 0.75, 4.2 - D - 0.75)``. ``D`` = 64 taps, 1.6 ns at 25 ps,
keeps 1.10 and 0.85 ns, and makes the sample tap a bit selection of the run's
end. At 20 and 30 ps the same 64 taps keep at least 0.53 and 0.78 ns.

The worst case is the edge region in the middle of the reach, where both
runs are short. For 25 ps taps it falls at a ``tCKD`` of 2.65 to 2.7 ns: the
normal run ends 0.4 ns from tap 0, and sampling at tap 0 keeps 0.40 ns.
The middle of the cut run, the rule used before, left 0.11 ns with 0.45 ns of
skew and -0.19 ns with 0.75 ns. The worst figures over ``tCKD`` from 1.0 to
5.5 ns in steps of 0.01 ns, for the three tap sizes:

.. list-table:: Worst read margin over the tCKD range
   :header-rows: 1

   * - Tap
     - Skew to RWDS
     - middle of the run, RWDS alone
     - placed, RWDS alone
     - placed, pattern checked
   * - 20 ps
     - 0.45
     - -0.04
     - 0.36
     - 0.39
   * - 20 ps
     - 0.75
     - -0.34
     - 0.06
     - 0.08
   * - 25 ps
     - 0.45
     - 0.11
     - 0.66
     - 0.70
   * - 25 ps
     - 0.75
     - -0.19
     - 0.36
     - 0.40
   * - 30 ps
     - 0.45
     - 0.27
     - 0.99
     - 0.96
   * - 30 ps
     - 0.75
     - -0.03
     - 0.69
     - 0.66

Every figure is from ``scripts/hram/capture_budget.py``, which replays the
calibration of the specification on the delays above. With 20 ps taps and
the full 0.75 ns of skew the reach of 2.5 ns leaves under 0.1 ns, which no
choice of tap can improve. A capture phase 90 degrees from ``hram_clk``
would bring every eye centre within reach but is not provided. The figures
rest on the assumed FPGA and board delays and must be measured on the board.
``HRAM_STATUS`` reports the chosen tap, pairing, run width and the taps whose
data failed the pattern, which show where the device's eye lies.

Checks run
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - plan, LPF and the bank and pin tables against the database, and
       broken plans, LPF files and tables rejected
     - ``python3 scripts/pinplan/test_pinplan.py``
     - 26 passed, 0 failed
   * - lint of the shell and ``fh_clocks``
     - ``make -f tb/shell/shell.mk shell-lint``
     - no warnings
   * - unit testbench with a stub core, Verilator and Icarus
     - ``make -f tb/shell/shell.mk shell-sim``
     - 299 checks passed in each
   * - broken copies of the shell against the testbench
     - ``make -f tb/shell/shell.mk shell-mutants``
     - 13 of 13 failed the testbench
   * - synthesis, placement and routing with a stand-in core that uses every
       pin
     - ``yosys`` (``synth_ecp5``) and ``nextpnr-ecp5 --85k --package CABGA381``
     - routed with no warning, PLLs at LL, LR and UR, 15 primary clocks, every
       clock met, bitstream packed
   * - packing of the whole design with ``fh_core``
     - ``nextpnr-ecp5 --pack-only`` on the design synthesized with ``synth_ecp5``
     - packed with no warning, PLLs and edge clocks placed as above
   * - side-to-side skew budget and stop path of the routed design (run lvds-01)
     - ``make lvds-skew``
     - failed: budget 1.29 ns against 1.667 ns, passed; stop releases 3.56 ns
       apart at the two ECLKSYNCBs against half an edge clock period
   * - the same check on the release (release run, commit e93d31b, and run pnr-14, commit d535da8)
     - ``make lvds-skew``
     - failed: budget 1.288 ns against 1.667 ns, passed; stop releases 3.288
       and 2.581 ns apart against 1.4 ns
   * - the same check with every stop release cell bound, four seeds (run pnr-15, commit 84d9c31)
     - ``make seed-checks``
     - passed on every seed: budget 1.288 ns against 1.667 ns; stop
       releases at most 0.148, 0.606, 0.486 and 0.424 ns apart against
       1.4 ns
   * - the same check on the design with the control class, four seeds (run pnr-16, commit 9725435)
     - ``make seed-checks``
     - passed on every seed: budget 1.288 ns against 1.667 ns; stop
       releases at most 0.510, 0.241, 0.246 and 0.429 ns apart against
       1.4 ns
   * - USB pad registers in their I/O cells, packed and routed (run pnr-17, commit d5b6049)
     - ``make check-io-registers``, ``make pnr``
     - 55 of 55 in their I/O cells on the packed design and on seed 1, each
       input with 88 delay taps

The unit testbench checks the bit order at the LVDS pins, the forwarded clock
offset, both RGMII directions on all eight links, the PLL frequencies and the
90 degree HyperRAM clock, and the reach of every reset source. The primitive
models it uses are behavioural and take the tap size and clock tree delays as
given above, so it does not check the I/O timing budget.
