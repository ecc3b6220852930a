# Sign-off of metal change 1 at the 1.25 GHz grade
# The base of the change is signed off at this grade by signoff/ascoli_rnnt_1250.toml, and the change at the other grade by
# signoff/ascoli_rnnt_m1.toml.
include = ["signoff/ascoli_rnnt_1250.limits.toml", "signoff/ascoli_rnnt_m1.common.toml"]
design = "eco/design_m1_1250.json"
patience = 3

# Modes, with the core clock of this grade (constraints/func.sdc reads CLOCK_GRADE)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "1250" }

# Targets of release 2.0 at this grade
# Time per symbol and per blank frame at least 10% below release 1.2's (1,652 and 485 ns) gives at most
# 1,858 and 546 cycles of 0.8 ns. Energy per cycle at most 5% above release 1.2's 70.3 pJ gives at most
# 92 mW at 1.25 GHz, with the macros at the grade's figures. The synthesized cells and the routed standard
# cell area are held to 66,000 and 13,600 um2.
[[goal]]
figure = "bench_symbol_cycles"
max = 1858

[[goal]]
figure = "bench_blank_cycles"
max = 546

[[goal]]
figure = "power_mw"
max = 92

[[goal]]
figure = "synth_cells"
max = 66000

[[goal]]
figure = "cell_area_um2"
max = 13600

# Committed views of the change against a fresh build
# make m1-update-views copies them from build/views-m1. The manifest is left out, because it names the run and
# the commit and holds the checksum of the GDS. The abstract serves both grades, and the timing models and the
# plain constraints come per grade.
[[rebuilt]]
committed = "views-m1/ascoli_rnnt.lef"
built = "build/views-m1/ascoli_rnnt.lef"

[[rebuilt]]
committed = "views-m1/grade_1250/ascoli_rnnt_*.lib"
built = "build/views-m1/grade_1250/ascoli_rnnt_*.lib"

[[rebuilt]]
committed = "views-m1/grade_1250/*.sdc"
built = "build/views-m1/grade_1250/*.sdc"
