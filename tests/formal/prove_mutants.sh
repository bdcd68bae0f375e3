#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."
out=build/formal
mkdir -p "$out/src"

fail() {
    echo "prove_mutants: FAIL $*"
    exit 1
}

for tool in sby yosys yosys-smtbmc z3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# MUTANTS
# Each is made from the RTL as it stands, and a pattern that no longer matches stops the run.
capture=rtl/cam_capture.sv
[ "$(grep -c '^    if (line_byte & ~word_ready) begin$' $capture)" = 1 ] || fail "the chroma load condition is not in $capture"
sed -e 's/^module cam_capture (/module cam_capture_mutant (/' \
    -e "s/^    if (line_byte & ~word_ready) begin\$/    if (1'b1) begin/" \
    $capture > "$out/src/cam_capture_mutant.sv"

# The register without reset keeps clocking in reset with the assignments of the other branches.
homography=rtl/homography.sv
[ "$(grep -c 'pix_retire <=' $homography)" = 3 ] || fail "pix_retire is not assigned as expected in $homography"
[ "$(grep -c '^  // RESIDENCY$' $homography)" = 1 ] || fail "the residency section is not in $homography"
awk '/^module homography #\(/ { sub(/homography/, "homography_mutant") }
     /pix_retire <=/ { next }
     /^  \/\/ RESIDENCY$/ {
       print "  always_ff @(posedge clk) begin"
       print "    if (clear || restart) begin"
       print "      pix_retire <= '"'"'0;"
       print "    end else if (output_load) begin"
       print "      pix_retire <= {1'"'"'b0, tap_v[9:0]} + 11'"'"'d6;"
       print "    end"
       print "  end"
       print ""
     }
     { print }' $homography > "$out/src/homography_mutant.sv"

# The walk count skips the clear branch and takes the unit_start, unit_stop and walk_step
# branches in a clear cycle instead. It is split off its block, and the rest of the block
# stays as written.
[ "$(grep -c 'walk_lines_left <=' $homography)" = 4 ] || fail "walk_lines_left is not assigned as expected in $homography"
awk '{ text[NR] = $0 }
     /^      walk_active <= 1'"'"'b0;$/ && !first { first = NR }
     END {
       if (!first) exit 1
       for (start = first; start > 0 && text[start] !~ /^  always_ff /; start--) ;
       for (stop = first; stop <= NR && text[stop] != "  end"; stop++) ;
       for (i = 1; i <= NR; i++) {
         line = text[i]
         if (line ~ /^module homography #\(/) sub(/homography/, "homography_walk_mutant", line)
         if (i < start || i > stop || line !~ /walk_lines_left <=/) print line
         if (i != stop) continue
         print ""
         for (j = start; j <= stop; j++) {
           line = text[j]
           if (line == "    end else if (clear) begin") line = "    end else if (1'"'"'b0) begin"
           if (line !~ /<=/ || line ~ /walk_lines_left <=/) print line
         }
       }
     }' $homography > "$out/src/homography_walk_mutant.sv" || fail "the walk block is not in $homography"
walk="$out/src/homography_walk_mutant.sv"
[ "$(grep -c "^    end else if (1'b0) begin\$" "$walk")" = 1 ] || fail "the walk block has no single clear branch in $homography"
[ "$(grep -c 'walk_lines_left <=' "$walk")" = 4 ] || fail "the walk count was not split off in $walk"

# PROOFS
status=0
for proof in capture_chroma retire_reset walk_clear; do
    start=$(date +%s)
    if sby -f -d "$out/$proof" "tests/formal/$proof.sby" > "$out/$proof.log" 2>&1; then
        echo "prove_mutants: $proof proved in $(( $(date +%s) - start )) s, see $out/$proof.log"
    else
        echo "prove_mutants: FAIL $proof not proved after $(( $(date +%s) - start )) s, see $out/$proof.log"
        status=1
    fi
done
exit $status
