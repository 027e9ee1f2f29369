# First place and route of the merged release 2.2 design, run pnr-19

`make seeds PNR_THREADS=1` on a clean worktree of commit 1f7efc6, the store
recovery RTL merged with the reset trees of run pnr-18, on a shared machine
(load average 15 to 45 while it ran). This is not the release run: the
crossing, LVDS skew and gate-level steps were not run, and the four seeds
were placed beside three testbench builds and other runs.

Seeds 2, 3 and 4 meet every clock with no hold violation, pack their
bitstreams and keep 55 of 55 USB pad registers in their I/O cells. Seed 1 was
still in the placer's legalisation after about 85 minutes when this record
was written; it has no result here.

| Clock (target MHz) | seed 2 | seed 3 | seed 4 | release-2.1-2, seeds 1 to 4 |
|---|---|---|---|---|
| `core_clk` (50) | 61.41 | 63.68 | 58.12 | 56.35 / 61.64 / 60.56 / 64.14 |
| `sclk_left` (150) | 201.21 | 194.63 | 178.16 | 160.10 / 161.73 / 183.86 / 175.04 |
| `sclk_right` (150) | 183.45 | 189.04 | 171.88 | 189.14 / 177.53 / 180.77 / 183.28 |
| `hram_clk` (100) | 118.72 | 118.30 | 112.99 | 113.78 / 115.63 / 113.70 / 102.85 |
| `tx_clk` (125) | 154.42 | 148.41 | 153.70 | lowest 156.20 |
| `usb_clk` (100) | 107.82 | 109.94 | 106.91 | 114.05 / 110.96 / 108.57 / 113.71 |
| lowest `rgmii_rxc` (125) | 161.55 | 161.00 | 155.79 | lowest 144.07 |

The design grows to 74,865 logic cells and 44,899 flip-flops (72,596 and
43,573 in release 2.1) with 145 block RAMs, unchanged. The thinnest clock is
`usb_clk` at 0.65 to 0.90 ns of slack, on the path from the TXE# pad register
into the readout FIFO's read enable, as in release 2.1. The worst `core_clk`
path on seed 3 is the store's allocation table read through 19 levels (15.70
ns of 20), the path that the recovery's allocator-idle term joins.

```
seed 3: posedge core_clk 15.70 ns / 20.00, 19 levels, routing 11.73 ns
  from u_core.u_store.pages.table_alloc.array.g_row[1].g_column[0].g_dp.block.block
seed 4: usb_clk 106.91 MHz (0.65 ns), sclk_right 171.88 MHz (0.85 ns)
```

Not run: seed 1 to its end, the crossing check, the LVDS skew check, the
per-seed checks of the release recipe other than the I/O register check,
and `sim-gate`.
The placement picture `placement.png` is that of seed 3.
