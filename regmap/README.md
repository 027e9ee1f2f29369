# Register map

`registers.json` is the source of every register's name, address, access,
reset value and fields, and of the names of the counters. Three files are
generated from it by `scripts/regmap/generate.py` (`make regmap`) and
committed with it:

| File | Contents |
|---|---|
| `rtl/common/fh_regmap_pkg.sv` | package `fh_regmap_pkg`: address, reset and field constants of the register block |
| `host/fhhost/registers.py` | the host tool's register table, plain Python data |
| `tb/top/fh_tb_regmap.svh` | testbench functions: `regmap_address` (a register's address by name), `regmap_element` (an array element's address by name and indices) and `regmap_name` (the register or element at an address, empty where the map defines none) |

`make check-regmap` fails when a committed file differs from the generator's
output, when a row of the interface manual's register table or counter tables
disagrees with the map, when `fh_regs` decodes an address or takes a reset
value other than through the package, or when a testbench source
(`tb/top`, `tests/cases` or `tb_regs.sv`) writes a register address as a
literal. `make check-regmap-selftest` plants one
disagreement at a time in copies of those files and passes only when the
check reports each.

## Format

The file is one JSON object. Addresses and reset values are strings of `0x`
and upper-case hex digits, 3 digits for an address and 8 for a reset value.
Every other number is a JSON integer. Unknown keys are errors.

| Key | Value |
|---|---|
| `format` | `"fh-regmap 1"` |
| `address_bits`, `data_bits` | bus widths, 12 and 32 |
| `registers` | registers in address order |
| `arrays` | register arrays, one address per combination of indices |
| `counter_tables` | the counters named by the counter arrays |

A register has `name` (upper case), `address`, `access` (`RO`, `RW` or `WO`),
`reset`, `meaning` and `fields`. A register whose manual row names no bit
range has no fields and its value takes the whole word. A field has `name`
(lower case), `msb`, `lsb`, `meaning` and, only where it differs from the
register's, `access` (a `WO` field of an `RW` register reads 0). Fields must
not overlap, and a reset value sets no bit outside the fields.

An array has `name`, `base`, `indices`, `access`, `reset`, `meaning`, `fields`
and, for a counter array, `counters`. Each index is
`{"name": "L", "size": 8, "stride": 64}`, and the address of an element is
the base plus the sum of each index times its stride, so `LINK_COUNT[3][4]`
is 0x100 + 3 x 64 + 4 x 4 = 0x1D0. The last index of a counter array is `k`,
and its size is the number of counters in the table that `counters` names.

A counter table has `name`, `title` (the title of the manual's table) and
`rows` in the manual's order. Each row has `k` (a list, since the manual
gives a corrected and an uncorrectable counter in one row), `names` (one
lower-case name per k, shown by the host tool) and `counts` (the manual's
text). Every name and every address is used once.
