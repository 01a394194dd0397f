#!/usr/bin/env bash
# Reset X check

# Usage: scripts/check_reset_x.sh [--design NAME] [--netlist NETLIST | RTL_FILE...]
# Four-state Icarus simulation of the design (iliamna_pc unless named) from an all-X start: rst_n is held low for
# the specification's minimum of 4 cycles with the clock running, then the block idles and takes a few beats, one
# slot apart, under toggling m_axis_tready.
# It fails if s_axis_tready, m_axis_tvalid, m_axis_tlast, stat_overflow or stat_cfg_error is X or Z in any
# sample from the assertion of reset on, or if no result beat leaves the block.
set -u
tag=check_reset_x
root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_X_WORK:-$root/build/checks/reset_x}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

fail() {
    echo "$tag: $1"
    echo "FAIL"
    exit 1
}

mkdir -p "$work" || fail "cannot create $work"
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
[ -f "$cells" ] || fail "missing kit cell models $cells"

# Top and slot length of the design
top=iliamna_pc
if [ "${1:-}" = "--design" ]; then
    [ $# -ge 2 ] || fail "usage: check_reset_x.sh --design NAME ..."
    top="$2"
    shift 2
fi
facts=$("${PYTHON:-python3}" "$root/scripts/gate_sim.py" "$top" slot_cycles) || fail "cannot read the design $top"
slot_cycles=$facts

# Pick the design files
if [ "${1:-}" = "--netlist" ]; then
    [ $# -eq 2 ] || fail "usage: check_reset_x.sh --netlist NETLIST"
    design="$2"
    mode=netlist
    [ -f "$design" ] || fail "no netlist at $design"

    # Give every cell output Q a 10 ps delay in a private copy of the models, because with zero-delay
    # buffers in the clock tree Icarus lets a flop behind more buffers see its neighbour's new value.
    sed -E 's/^([[:space:]]*)buf \((Q|Q_N),/\1buf #0.01 (\2,/' "$cells" > "$work/sg13g2_cells_q_delay.v" \
        || fail "cannot prepare the cell models"
    grep -q 'buf #0.01 (Q,' "$work/sg13g2_cells_q_delay.v" || fail "the Q delay was not applied to the cell models"
    cells="$work/sg13g2_cells_q_delay.v"
else
    if [ $# -eq 0 ]; then
        set -- "$root"/rtl/*.v
    fi
    design="$*"
    mode=rtl
    for file in "$@"; do
        [ -f "$file" ] || fail "no source at $file"
    done
fi
echo "$tag: $mode simulation of $top, a slot of $slot_cycles cycles, from $design"

# Compile and run
log="$work/$mode.log"
iverilog -g2012 -DFUNCTIONAL -DDUT_TOP="$top" -P reset_x_tb.BEAT_CYCLES="$slot_cycles" -I "$root/tests/checks" \
    -o "$work/$mode.vvp" -s reset_x_tb "$root/tests/checks/reset_x_tb.v" $design \
    "$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" $sram_models > "$work/$mode.compile.log" 2>&1
status=$?
grep -v "sorry: ifnone" "$work/$mode.compile.log" | grep -i "error" | head -20
[ $status -eq 0 ] || fail "iverilog exited with $status, log in $work/$mode.compile.log"
echo "$tag: compiled, running vvp"
vvp -n "$work/$mode.vvp" > "$log" 2>&1
status=$?
grep "^reset_x_tb:" "$log"
[ $status -eq 0 ] || fail "vvp exited with $status, log in $log"
grep -qx "reset_x_tb: PASS" "$log" || fail "a control output was unknown after reset, or the run did not finish"
echo "PASS"
