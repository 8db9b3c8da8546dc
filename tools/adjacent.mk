# ---------------------------------------------------------------------------
# adjacent.mk : simulator build of the adjacent-channel bench
# ---------------------------------------------------------------------------
# The runner fills in {threads} and {folder} and appends the source files.
# The bench binary is left as {folder}/bench.

ADJACENT_SIM_BUILD = $(SIM_VERILATE) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module bbrx_tb -j {threads} --Mdir {folder} -o bench
