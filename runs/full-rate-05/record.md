# Full-rate case, run full-rate-05

`make sim-full-rate` on the RTL of commit 16026ff (the design of run
pnr-10), Verilator 5.046, case `full_rate` as in runs full-rate-02 to
full-rate-04: all eight links saturated with 1,025-byte payloads, a delay
spread of 5,500 ticks (link 6 at 110.6 us, the others at 0.60 to 0.62 us)
and peer clocks between -100 and +100 ppm. The case was run again because
the reset bridges, the links (own transmit reset synchronizer, registered
configuration copies) and the store's write select changed since
full-rate-04. The simulation took 131 s.

| Figure | full-rate-04 (b939b74) | full-rate-05 (16026ff) |
|---|---|---|
| fragments judged by the model | 1,344 | 1,344 |
| stored and released | 1,344 | 1,344 |
| late, early, expired, dropped | 0, 0, 0, 0 | 0, 0, 0, 0 |
| responses and estimates compared | 64 | 64 |
| symbols released on all eight lanes | 30 (31 seen by the decoders) | 30 (31 seen by the decoders) |
| missing marks | 80 | 80 |
| worst insertion after the arrival stamp | 341 ticks | 359 ticks, against the 512-tick bound |
| spread of a symbol's first bit across the lanes | 0 ps | 0 ps |
| skew between the two sides | 0 ps | 0 ps |
| release offset from the deadline | 12.813333 us, constant | 12.813333 us, constant |
| fewest free store pages | 288 of 3,071 | 289 of 3,071 |

The model check passed with every fragment, estimate and egress header
compared. Not run: other delay spreads, and a run longer than 30 symbols.
