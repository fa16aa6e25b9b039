# Tool command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl, with its settings in the environment
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# place and route: PNR_CMD SCRIPT runs one stage script and exits;
# $(call PNR_RUN,LOG,SCRIPT) also keeps the tool's own log
PNR_CMD = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
PNR_RUN = $(PNR_CMD) -log $(1) $(2)

# equivalence of a netlist with its RTL: reference, job file and proof
EQUIV_RUN = $(PYTHON) tools/equivalence.py --threads $(THREADS)

# simulation
SIM_CMD = $(SIM) sim

# the simulator's Verilator front end, for the testbench build
SIM_VERILATE = $(SIM) verilate

# a script that a flat timing session sources after its constraints, so
# that it times cell delays as the sign-off engine does
TIMING_TABLES = tools/timing_tables.tcl
