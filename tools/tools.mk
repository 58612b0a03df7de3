# The tools and their options, included by the Makefile. Only what is
# particular to these tools stands here; the flow's own settings are in flow/.
# THREADS comes from the Makefile.

# ---------------------------------------------------------------- synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
# gatesyn script words; the Makefile adds the design's
SYNTH_OPTS    = -threads $(THREADS) -effort medium -clock_gate sg13g2_slgcp_1
# Cells that synthesis leaves to later steps or never uses: the scan flops
# (the flow swaps them in), the latch gate without a test enable, the
# sighold, and sg13g2_dfrbp_2 (barred by the kit's platform).
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# ---------------------------------------------------------------- place and route
PNR          := laypnr
PNR_OPTS      = -exit -no_splash -threads $(THREADS)
# Tcl of this tool's own, sourced by flow/common.tcl at each stage
PNR_HOOK     := tools/laypnr_hooks.tcl
# the metal-only ECO stage's own commands
PNR_ECO_HOOK := tools/laypnr_eco.tcl

# ---------------------------------------------------------------- simulation, equivalence, sign-off
SIM          := poppy
SIM_OPTS     := sim
# Gate-level runs of the project's checks, with the kit's cell models: the
# scripts fill in {files} (an option file), {top}, {seed}, {scope} and {sdf},
# and add the bench's plusargs. Registers start unknown, two threads at most.
GATE_SIM       := $(SIM) $(SIM_OPTS) -f {files} --top {top} --seed {seed} --threads 2
# Scan shift reads the flops' clock-to-output from an SDF, so that a flop
# behind clock buffers never takes its neighbour's new value in zero delay.
GATE_SIM_SHIFT := $(GATE_SIM) -notimingchecks -sdf {scope}={sdf}
GATE_SIM_RESET := $(GATE_SIM) -nospecify
# Activity runs of the power check, at zero delay: with the specify paths on
# (the SDF of scan shift) the workload took 9 minutes instead of seconds. The
# check takes a run only when the bench passes on it.
GATE_SIM_POWER := $(GATE_SIM) -nospecify
EQUIV        := eqcheck
SIGNOFF      := signoff

# The versions, which the stamps of each step include: a new build of a tool
# redoes its steps.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR) --version 2>/dev/null | head -1)
