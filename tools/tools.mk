# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION = $(SYNTH) --version

# $(call synthesize,LEVEL,OUT_DIR,PACKAGE,BLOCK_LIB)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# $(call reference,LEVEL,OUT_FILE,FILES,LIBS,BLACK_BOXES)
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
	--findings $(2).found -o $(2) $(3)

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION = $(PNR) -version
PNR_THREADS := 8

# $(call place_and_route,LEVEL,SCRIPT,LOG)
place_and_route = LEVEL=$(1) $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(3) $(2) > /dev/null

# SIMULATION
SIM := poppy
SIM_VERSION = $(SIM) --version

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

SIM_THREADS := 4

# $(call simulate_pinned,FILE_LIST,TOP,SEED)
simulate_pinned = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call random_start,MODULE,SEED): MODULE starts from a random two-state value
random_start = --two-state=random:$(2) --two-state-module $(1)

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION = $(EQUIV) --version
EQUIV_THREADS := 8

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind the build link with its inputs one folder below.
# $(call prove_netlist,LEVEL,WORK_DIR,FILES,BLACK_BOXES)
define prove_netlist
rm -rf $(2) && mkdir -p $(2)/in
cp build/$(1)/synth/$(1).v $(2)/in/net.v
cp -r build/$(1)/synth/stages $(2)/in/stages
$(call reference,$(1),$(2)/in/ref.v,$(3),$(shell cat build/$(1)/synth/libraries.txt),$(4)) > $(2)/reference.log 2>&1
$(TCLSH) tools/eqcheck_job.tcl $(1) build/$(1)/synth/libraries.txt $(2)
cd `readlink -f $(2)` && $(EQUIV) --config job.yaml > equivalence.log 2>&1
endef

# OPEN TOOLS
OPENROAD := openroad
TCLSH := tclsh
PYTHON := python3
SIGNOFF := signoff
SIGNOFF_CORES := 8
KLAYOUT := klayout

# $(call draw,LEVEL,SCRIPT,LOG)
draw = LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(2) > $(3) 2>&1

# $(call stream,LEVEL,LOG)
stream = LEVEL=$(1) KLAYOUT=$(KLAYOUT) $(TCLSH) flow/gds.tcl > $(2) 2>&1
