# Tool commands and canned recipes. Makefiles elsewhere use only the variables and recipes below.

THREADS ?= 8

# Synthesis: $(SYNTH) TOP OUT_DIR SDC RTL_FILES.., writing OUT_DIR/synth.v with its reports
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# Place and route: $(PNR) SCRIPT.tcl, a script of OpenROAD commands
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# Simulation: $(SIM) -f FILES.f --top TB
SIM = poppy sim

# Equivalence: $(EQUIV) --config JOB.yaml
EQUIV = eqcheck

# Equivalence reference: $(EQUIV_REFERENCE) --top TOP -o REF.v RTL_FILES..
EQUIV_REFERENCE = gatesyn ref

# Canned recipes

# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES,MACRO_LIBS,BLACKBOX_MODULES)
define synthesize
mkdir -p $(2)
SYNTH_MACRO_LIBS="$(5)" SYNTH_BLACKBOX="$(6)" $(SYNTH) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
endef

# $(call place_and_route,SCRIPT,LOG,ENVIRONMENT)
define place_and_route
$(3) $(PNR) $(1) > $(2) 2>&1 || (grep -E 'ERROR|Error' $(2) | tail -20; exit 1)
endef

# $(call simulate,FILE_LIST,TOP,SEED,LOG): four-state simulation, failing on $error or a failed assertion
define simulate
$(SIM) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || (tail -20 $(4); exit 1)
endef

# $(call equivalence_reference,TOP,REFERENCE,RTL_FILES)
define equivalence_reference
$(EQUIV_REFERENCE) --top $(1) -o $(2) $(3)
endef

# $(call equivalence,FOLDER,JOB,LOG): the checker refuses links and inputs in its own folder, so it runs in
# the real folder with the inputs one folder below. Only exit 0 passes.
define equivalence
cd $$(realpath $(1)) && $(EQUIV) --config $(2) > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef
