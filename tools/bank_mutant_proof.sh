#!/bin/sh
# Bank compare gate mutant proof
#
# Usage: tools/bank_mutant_proof.sh WORK ENABLE EXPECT
# Replaces the right-hand side of the compare gate's enable in a copy of the bank, and proves the copy
# against the RTL at the ports of tests/bank_response_check.sv, from a core reset. EXPECT is equal or
# different, and the script fails unless the checker answers so.

set -u
work=$1
enable=$2
expect=$3
files="hle_pkg.sv hle_bank.sv hle_clock_gate.sv hle_memory_clock_gate.sv hle_sram_key.sv hle_sram_result.sv"
line='assign compare_enable = mem_access != ACCESS_NONE || rst;'
fail() {
    echo "mutant_proof: FAIL $1"
    exit 1
}

# Copy the bank and change its enable
rm -rf "$work"
mkdir -p "$work/src" "$work/job/in" || fail "can't make $work"
for file in $files; do
    cp "rtl/$file" "$work/src/" || fail "rtl/$file is missing"
done
count=$(grep -cF "$line" "$work/src/hle_bank.sv")
[ "$count" = 1 ] || fail "the compare gate's enable is not one line of rtl/hle_bank.sv"
sed -i "s/$line/assign compare_enable = $enable;/" "$work/src/hle_bank.sv"
echo "mutant_proof: compare gate enable set to '$enable' in $work/src/hle_bank.sv"

# Write the reference from the RTL and synthesize the copy
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for part in AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
            SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$part"
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64; do
    libs="$libs $lib_dir/$macro.lib"
done
reference_sources=""
copy_sources=""
for file in $files; do
    reference_sources="$reference_sources rtl/$file"
    copy_sources="$copy_sources $work/src/$file"
done
gatesyn ref --top bank_response_check $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    -o "$work/job/in/reference.v" $reference_sources tests/bank_response_check.sv > "$work/reference.log" 2>&1 \
    || fail "the reference was not written, see $work/reference.log"
PROOF_OUT=$work/job/in PROOF_SOURCES="$copy_sources tests/bank_response_check.sv" \
    gatesyn tools/bank_mutant_synth.tcl > "$work/synth.log" 2>&1 || fail "the copy was not synthesized, see $work/synth.log"
echo "mutant_proof: reference and netlist written"

# Prove from a reset, with response data counted only under its valid
# The checker refuses paths through links, so it runs in the real folder.
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: bank_response_check"
    echo "verilog_design2_top: bank_response_check"
    printf "liberty_files: ["
    separator=""
    for lib in $libs; do
        printf "%s'%s'" "$separator" "$lib"
        separator=", "
    done
    echo "]"
    echo "mode: reset"
    echo "reset: {rst: 1}"
    echo "reset_cycles: 4"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk]"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 2"
    echo "budget_wall_s: 900"
    echo "report_json: report.json"
} > "$work/job/job.yaml"
cd "$(realpath "$work/job")" || fail "no folder $work/job"
eqcheck --config job.yaml > eqcheck.log 2>&1
code=$?
verdict=$(grep -o "Verdict: [A-Z-]* (exit [0-9])" eqcheck.log | tail -1)
echo "mutant_proof: ${verdict:-no verdict}, log in $work/job/eqcheck.log"
case "$expect:$code" in
    equal:0) echo "mutant_proof: PASS the copy is proved equal" ;;
    different:1) echo "mutant_proof: PASS the copy is shown to differ, as expected" ;;
    *) fail "expected $expect, and the checker exited $code" ;;
esac
