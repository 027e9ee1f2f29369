# Line coverage, run coverage-03

`make -j6 coverage` at commit f2d0688, Verilator 5.046, in 17 min 0 s,
beside place-and-route runs. All 21 short cases passed their model check on
the coverage build. Lines are counted as in runs coverage-01 and
coverage-02.

Result: 2,665 of 2,781 lines, 95.8%, against the bar of 90%, and the target
passed. The failure of coverage-02 is gone: the egress lane buffer now
instantiates the pipelined SECDED decoder `fh_ecc_word_decoder_piped`
again, so that file has coverage data (14 of 28 lines) and the lane buffer
itself has 4 of 4.

The 14 missed lines of the pipelined decoder were not looked at line by
line in this run; in coverage-02 the lane buffer's own decoder missed 14
lines, all in functions evaluated only to compute constants at elaboration,
and that decoder is what moved into this file. The other least covered
files are those of coverage-02: `fh_secded_dec.sv`, `fh_secded_enc.sv` and
`fh_crc32_term.sv` (0 of 22, constant functions), `fh_event_cross.sv` (15 of
24) and `fh_sorter_free.sv` (18 of 25). No case reaches the error paths
listed in those records.
