# synthesis: gatesyn runs tools/synth.tcl, which takes the design from the
# environment
SYNTH = gatesyn tools/synth.tcl

# layout: laypnr takes OpenROAD's command line and scripts
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)

# equivalence: gatesyn writes the reference, eqcheck proves the netlist
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --remove-port scan_out \
  --findings $(3).findings -o $(3) $(4)
EQUIV = eqcheck

# The job holds scan_en low and compares the netlist without its scan
# outputs. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with the inputs in in/.
define equiv_job
{ \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(2),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; \
} > $(3)
endef

# simulation
SIMULATE = poppy sim

# layout hooks: commands of the router's own that the flow's scripts reach
# through procedures of the project's
export LAYOUT_HOOKS := tools/layers.tcl
