#!/usr/bin/env bash
# ============================================================================
# regressor_copy.sh : proof that the regressor address copy equals its source
# ============================================================================
#
# The pair control drives the regressor's read port from a copy of its
# network index register (rtl/dfe_pair_control.sv, section Regressor). Its
# assertion says that the copy equals the original whenever an operation is
# active. This script proves them with Yosys's
# temporal induction on the pair control alone, every input free, and then
# runs the same proof on a copy of the RTL whose regressor index steps by two,
# which must fail, so that a proof that cannot fail does not pass.

set -u
cd "$(dirname "$0")/.."

out=${REGRESSOR_COPY_DIR:-build/regressor_copy}
mkdir -p "$out"
rm -f "$out"/*.log "$out/dfe_pair_control_mutant.sv"
rtl=rtl/dfe_pair_control.sv

# The kit's clock gate as a plain buffer: the registers under proof are on
# the ungated clock, and the gated ones do not reach them
cat > "$out/gate_stub.sv" <<'EOF'
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    assign GCLK = CLK;
endmodule
EOF

# Proof of the copy assertion; the others in the module hold for the
# sequencer's issue rules and are left out
prove() {
    local source=$1 log=$2 index_line
    index_line=$(grep -n 'assert (regressor_index_q == network_index_q);' "$source" | cut -d: -f1)
    if [ -z "$index_line" ]; then
        echo "no copy assertion in $source" > "$log"
        return 2
    fi
    cat > "$out/prove.ys" <<EOF
read_slang $source rtl/dfe_clock_gate.sv $out/gate_stub.sv --top dfe_pair_control
prep -top dfe_pair_control
async2sync
chformal -lower
select -assert-count 3 t:\$assert
delete t:\$assert a:src=*:$index_line.* %d
select -assert-count 1 t:\$assert
dffunmap
sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -verify
EOF
    timeout 600 yosys -s "$out/prove.ys" > "$log" 2>&1
}

status=0

if prove "$rtl" "$out/rtl.log" && grep -q "Induction step proven: SUCCESS" "$out/rtl.log"; then
    echo "PASS regressor_copy: the copy equals network_index_q while an operation is active"
else
    tail -5 "$out/rtl.log"
    echo "FAIL regressor_copy: the copy assertion is not proved on $rtl"
    status=1
fi

# The bad input: the copy steps by two
sed 's/regressor_index_q <= network_index_q + 4.d1;/regressor_index_q <= network_index_q + 4'"'"'d2;/' \
    "$rtl" > "$out/dfe_pair_control_mutant.sv"
if cmp -s "$rtl" "$out/dfe_pair_control_mutant.sv"; then
    echo "FAIL regressor_copy: the mutant could not be made from $rtl"
    status=1
elif prove "$out/dfe_pair_control_mutant.sv" "$out/mutant.log"; then
    echo "FAIL regressor_copy: the proof also passes on the mutant that steps by two"
    status=1
elif grep -q "temporal induction proof finished - model found" "$out/mutant.log"; then
    echo "PASS regressor_copy: the mutant that steps by two fails the proof"
else
    tail -5 "$out/mutant.log"
    echo "FAIL regressor_copy: the proof on the mutant ended without a verdict"
    status=1
fi

exit $status
