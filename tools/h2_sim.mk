# Bench runs of the two-table derivative outside the sign-off (poppy), on the
# RTL file list given as $(1)

H2_SIM = $(SIM) sim/fakeram_256x64.v sim/fakeram7_128x64.v sim/tie_cells.v -f $(1) \
	$(H2_SRC)/tb/tsu_tb_pkg.sv $(H2_SRC)/tb/tsu_tb.sv --top tsu_tb --seed 1 --threads 4 --build-threads 4 \
	+period_ns=0.690
