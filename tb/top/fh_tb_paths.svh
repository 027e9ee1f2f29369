// test-only references into the design, collected here so that a renamed
// instance breaks the build instead of a check
`define FH_CORE          dut.u_core
`define FH_AIR_TIME      `FH_CORE.air_time
`define FH_TRACE         `FH_CORE.u_trace
`define FH_LINK(i)       `FH_CORE.g_link[i].u_link
`define FH_SIDE_LEFT     `FH_CORE.u_left
`define FH_SIDE_RIGHT    `FH_CORE.u_right
`define FH_BRIDGE        `FH_CORE.u_usb
`define FH_SORTER        `FH_CORE.u_sorter
`define FH_HRAM          `FH_CORE.u_hram
`define FH_HRAM_DQ_T     dut.g_hram_dq[0].u_dq.T
`define FH_HRAM_RWDS_T   dut.u_rwds.T
`define FH_HRAM_CAPTURE(i) dut.u_hram_phy.g_capture[i]
`define FH_STORE         `FH_CORE.u_store
`define FH_REGS          `FH_CORE.u_regs
`define FH_MDIO_DRIVES   (!dut.u_mdio.T)
