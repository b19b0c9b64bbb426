#!/usr/bin/env bash
# Netlist simulation run

# usage: run_netlist_sim.sh scan_shift|four_state NETLIST CELLS OUTDIR

set -u

bench=$1
netlist=$2
cells=$3
outdir=$4

case $bench in
    scan_shift) limit=1800 ;;
    four_state) limit=600 ;;
    *) echo "FAIL  unknown bench $bench"; exit 2 ;;
esac

# Check the tools and inputs.
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || { echo "FAIL  $tool not found"; exit 2; }
done
for input in "$netlist" "$cells"; do
    [ -s "$input" ] || { echo "FAIL  $input missing or empty"; exit 2; }
done
mkdir -p "$outdir"

# Compile the bench with the netlist, the cell models and the SRAM models.
echo "compiling $bench on $netlist"
iverilog -g2012 -Itb -s ${bench}_tb -o "$outdir/$bench.vvp" \
    tb/${bench}_tb.sv "$netlist" "$cells" tb/icg_model.v \
    rtl/macros/fakeram7_256x34.sv rtl/macros/fakeregfile_64x64.sv \
    > "$outdir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    tail -20 "$outdir/compile.log"
    echo "FAIL  iverilog exited with $status"
    exit 1
fi

# The scan bench checks the chains against the scan flops in use.
plusargs=""
if [ "$bench" = scan_shift ]; then
    flops=$(python3 scripts/count_scan_flops.py "$netlist") || { echo "FAIL  cannot count scan flops"; exit 1; }
    plusargs="+scan_flops=$flops"
fi

# Run with a wall-clock limit.
echo "running $bench, limit $limit s"
start=$(date +%s)
timeout $limit vvp -n "$outdir/$bench.vvp" $plusargs 2>&1 | tee "$outdir/$bench.log"
status=${PIPESTATUS[0]}
echo "$bench took $(( $(date +%s) - start )) s"
if [ $status -eq 124 ]; then
    echo "FAIL  $bench timed out after $limit s"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "FAIL  vvp exited with $status"
    exit 1
fi
if ! grep -q "^PASS  " "$outdir/$bench.log"; then
    echo "FAIL  $bench ended without a pass"
    exit 1
fi
