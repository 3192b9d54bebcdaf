SIM_RUN = poppy sim
SIM_THREADS ?= 3
SIM_SECONDS ?= 1800

# Netlists run on the kit's cell models with their timing blocks left out.
SIM_NETLIST = -nospecify

# $(call sim_parameter,NAME=VALUE): a parameter of the top module
sim_parameter = -G $(1)

# $(call simulate,FILE_LIST,TOPS,LOG[,OPTIONS[,FOLDER]])
# One four-state run from all-X. It fails on a non-zero exit ($error, $fatal or a failed assertion) and is
# stopped after SIM_SECONDS, so that a hung run also fails. With a FOLDER the simulator runs there, and the
# file list, the log and any path among the options must then be absolute.
define simulate
	@mkdir -p $(dir $(3))
	$(if $(5),cd $(5) && )timeout $(SIM_SECONDS) $(SIM_RUN) -f $(1) $(foreach top,$(2),--top $(top)) \
	  --threads $(SIM_THREADS) $(4) > $(3) 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "simulation stopped after $(SIM_SECONDS) s: $(3)"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $(3); echo "simulation failed: $(3)"; exit 1; fi
endef
