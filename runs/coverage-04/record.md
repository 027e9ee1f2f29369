# Line coverage, run coverage-04

`make -j6 coverage` on the RTL of commit 16026ff (the design of run pnr-10),
Verilator 5.046, in 7 min 36 s. All 21 short cases passed their model check
on the coverage build. Lines are counted as in runs coverage-01 to
coverage-03.

Result: 2,685 of 2,801 lines, 95.8%, against the bar of 90%, and the target
passed. The files changed since coverage-03 are covered in full: the reset
bridge side (9 of 9), the link (37 of 37, with its configuration copies and
transmit reset synchronizer) and the store write unit (167 of 167, with the
selects' handshake copies). The pipelined SECDED decoder stays at 14 of 28
lines; its missed lines were not examined line by line in this run either.
