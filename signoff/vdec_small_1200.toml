# ==========================================================================
# vdec_small_1200.toml: sign-off of vdec_small at the 1.2 GHz grade
# ==========================================================================

include = ["signoff/vdec_small_1200.limits.toml", "signoff/vdec_small_common.toml"]

# The design file of the grade, with core_clk at 833 ps, so that every
# bench and gate-level run of the grade runs at its period
design = "design_small_1200.json"

# core_clk period of the grade, in ps for the constraints and in ns for the
# workload run of the testbench
[vars]
core_period = "833"
bench_period = "0.833"

[power]
workload = "test=workload +period_ns=$bench_period"
