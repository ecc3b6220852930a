# Sign-off of ascoli_rnnt at the 1.1 GHz grade
# The same layout is signed off at 1.25 GHz by signoff/ascoli_rnnt_1250.toml. What the two share stands in
# signoff/ascoli_rnnt.common.toml.
include = ["signoff/ascoli_rnnt.limits.toml", "signoff/ascoli_rnnt.common.toml"]
design = "design.json"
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

# Committed views against a fresh build
# make update-views copies them from build/views. The manifest is left out, because it names the run and
# the commit and holds the checksum of the GDS, whose library and structure records carry the date of the
# build. The abstract serves both grades, and the timing models and the plain constraints come per grade.
[[rebuilt]]
committed = "views/ascoli_rnnt.lef"
built = "build/views/ascoli_rnnt.lef"

[[rebuilt]]
committed = "views/grade_1100/ascoli_rnnt_*.lib"
built = "build/views/grade_1100/ascoli_rnnt_*.lib"

[[rebuilt]]
committed = "views/grade_1100/*.sdc"
built = "build/views/grade_1100/*.sdc"
