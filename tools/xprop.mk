# four-state run for scripts/xprop.sh, which appends the file list. Specify blocks are off
# because the netlists run without delays.
XPROP_SIM := $(SIM) -nospecify --seed 1 --top tegmine_awg_xprop_tb -f
export XPROP_SIM
