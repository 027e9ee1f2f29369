# Full-rate case, run full-rate-02

`make sim-full-rate` at commit b5997f9, with the testbench binary that the
CI run of the same commit on a clean clone had built (Verilator 5.046), case
`full_rate`. The case is the one of run full-rate-01: all eight links
saturated with 1,025-byte payloads, eight fragments per link and symbol,
seven links at one-way delays of 0.6 to 0.62 us and link 6 at 110.6 us, so
the delay spread is 5,500 ticks, the largest the specification derives for
the store. The peers' clocks drift from -100 to +100 ppm. 2.34 ms of
simulated time took 320 s.

| Figure | full-rate-01 (39197d1) | full-rate-02 (b5997f9) |
|---|---|---|
| fragments judged by the model | 1,280 | 1,344 |
| stored and released | 1,280 | 1,344 |
| late, early, expired, dropped | 0, 0, 0, 0 | 0, 0, 0, 0 |
| responses and estimates compared | 64 | 64 |
| symbols released on all eight lanes | 32 | 30 (31 seen by the decoders) |
| missing marks | 104 | 80 (symbols before the links' first fragments) |
| worst insertion after the arrival stamp | 267 ticks | 321 ticks, against the 512-tick bound |
| spread of a symbol's first bit across the lanes | 300 ps | 0 ps |
| skew between the two sides | 300 ps | 0 ps |
| release offset from the deadline | 12.806367 to 12.806667 us | 12.813333 us, constant |

The model check passed, every fragment, estimate and egress header compared.
The insertion latency grew by 54 ticks because link words and descriptors now
cross to the store and the sorter in four beats each and wait in their input
registers; the bound keeps 191 ticks of margin. The release offset moved by
6.7 ns, the one sclk cycle of the new register next to the LVDS pins. The
side skew of full-rate-01 was the phase offset the testbench then gave the
right PLL model; in this run both side clocks start in phase, so the skew
figure shows the design adds none. Not run: other delay spreads, and a run
longer than 30 symbols.
