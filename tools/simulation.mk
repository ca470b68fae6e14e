# SIMULATION OF THE PROJECT'S OWN CHECKS
# $(call SIM_RUN,FILES.f,TOP) runs RTL in four states. Netlists take SIM_NETLIST_RUN, which leaves
# out the timing of the cell models.
SIM_RUN = TMPDIR=/tmp $(SIM) sim --threads $(CHECKS_THREADS) -f $(1) --top $(2)
SIM_NETLIST_RUN = TMPDIR=/tmp $(SIM) sim --threads $(CHECKS_THREADS) -nospecify -f $(1) --top $(2)
