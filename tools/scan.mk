# scan shift simulation: the kit's cell models run without their timing, and the script appends the file list
SCAN_SIM := $(SIM) -nospecify --threads 2 --build-threads 2 --top scan_shift_tb -f
