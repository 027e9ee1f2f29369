// test-only references into the design, collected here so that a renamed
// instance breaks the build instead of a check
`define FH_CORE          dut.u_core
`define FH_TRACE         `FH_CORE.u_trace
`define FH_LINK(i)       `FH_CORE.g_link[i].u_link
`define FH_SIDE_LEFT     `FH_CORE.u_left
`define FH_SIDE_RIGHT    `FH_CORE.u_right
`define FH_BRIDGE        `FH_CORE.u_usb
`define FH_SORTER        `FH_CORE.u_sorter
`define FH_HRAM          `FH_CORE.u_hram
`define FH_HRAM_CAPTURE(i) dut.u_hram_phy.g_capture[i]
`define FH_STORE         `FH_CORE.u_store
`define FH_REGS          `FH_CORE.u_regs

// signals that the shared monitors read; the gate-level build takes them
// from the netlist through the probes of fh_tb_probes_gate.svh
`ifndef FH_GATE
`define FH_AIR_TIME      `FH_CORE.air_time
`define FH_CORE_RST_N    dut.core_rst_n
`define FH_TX_RST_N      dut.tx_rst_n
`define FH_SCLK_LEFT_RST_N  dut.sclk_left_rst_n
`define FH_SCLK_RIGHT_RST_N dut.sclk_right_rst_n
`define FH_USB_RST_N     dut.usb_rst_n
`define FH_HRAM_RST_N    dut.hram_rst_n
`define FH_RX_RST_N      dut.rx_rst_n
`define FH_TAP_VALID     `FH_TRACE.merged_valid
`define FH_TAP_RECORD    `FH_TRACE.merged_record
`define FH_TAP_ADMIT     `FH_TRACE.admit
`define FH_TRACE_ACTIVE  `FH_TRACE.core_active
`define FH_INSERT_GO     `FH_SORTER.ops.ins_go
`define FH_INSERT_DESC   `FH_SORTER.ops.input_desc
`define FH_INSERT_LINK   `FH_SORTER.ops.ins_index
`define FH_PLL_RIGHT_OFFSET dut.u_pll_right.u_pll.phase_offset_ns
`define FH_HRAM_DQ_T     dut.g_hram_dq[0].u_dq.T
`define FH_HRAM_RWDS_T   dut.u_rwds.T
`define FH_USB_DATA_T    dut.g_usb_data[0].u_data.T
`define FH_MDIO_DRIVES   (!dut.u_mdio.T)
`else
`define FH_AIR_TIME      probe_air_time
`define FH_CORE_RST_N    probe_core_rst_n
`define FH_TX_RST_N      probe_tx_rst_n
`define FH_SCLK_LEFT_RST_N  probe_sclk_left_rst_n
`define FH_SCLK_RIGHT_RST_N probe_sclk_right_rst_n
`define FH_USB_RST_N     probe_usb_rst_n
`define FH_HRAM_RST_N    probe_hram_rst_n
`define FH_RX_RST_N      probe_rx_rst_n
`define FH_TAP_VALID     probe_tap_admit
`define FH_TAP_RECORD    probe_tap_record
`define FH_TAP_ADMIT     probe_tap_admit
`define FH_TRACE_ACTIVE  probe_trace_active
`define FH_INSERT_GO     probe_insert_go
`define FH_INSERT_DESC   probe_insert_desc
`define FH_INSERT_LINK   probe_insert_desc.link
`define FH_PLL_RIGHT_OFFSET dut.\u_pll_right.u_pll .phase_offset_ns
`define FH_HRAM_DQ_T     probe_hram_dq_t
`define FH_HRAM_RWDS_T   probe_hram_rwds_t
`define FH_USB_DATA_T    probe_usb_data_t
`define FH_MDIO_DRIVES   (!probe_mdio_t)
`endif
