# Sign-off of metal change 1 at the 1.1 GHz grade
# The base of the change is signed off at this grade by signoff/ascoli_rnnt.toml, and the change at the other grade by
# signoff/ascoli_rnnt_1250_m1.toml.
include = ["signoff/ascoli_rnnt.limits.toml", "signoff/ascoli_rnnt_m1.common.toml"]
design = "eco/design_m1.json"
patience = 3

# Modes, with the core clock of this grade (constraints/func.sdc reads CLOCK_GRADE)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLOCK_GRADE = "1100" }

# Targets of release 2.0 at this grade
# Energy per cycle at most 5% above release 1.2's 70.3 pJ gives at most 81 mW at 1.1 GHz on the workload.
[[goal]]
figure = "power_mw"
max = 81

# Committed views of the change against a fresh build
# make m1-update-views copies them from build/views-m1. The manifest is left out, because it names the run and
# the commit and holds the checksum of the GDS. The abstract serves both grades, and the timing models and the
# plain constraints come per grade.
[[rebuilt]]
committed = "views-m1/ascoli_rnnt.lef"
built = "build/views-m1/ascoli_rnnt.lef"

[[rebuilt]]
committed = "views-m1/grade_1100/ascoli_rnnt_*.lib"
built = "build/views-m1/grade_1100/ascoli_rnnt_*.lib"

[[rebuilt]]
committed = "views-m1/grade_1100/*.sdc"
built = "build/views-m1/grade_1100/*.sdc"
