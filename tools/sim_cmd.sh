#!/bin/bash
# ============================================================================
# sim_cmd.sh -- four-state simulator command line
# ============================================================================
# Usage: tools/sim_cmd.sh FILE_LIST TOP SEED
# FILE_LIST holds sources, -D and -I options and plusargs, one a line.
# Registers and memories start unknown, and the run exits 1 on $error.

exec poppy sim -f "$1" --top "$2" --seed "$3" --threads 1
