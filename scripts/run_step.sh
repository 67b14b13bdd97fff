# run_step NAME [--partial] COMMAND...: runs COMMAND with its output in $out/NAME.log, prints one line a step
# into $out/summary.txt, and adds 1 to $failed when the step fails. A step fails on a non-zero exit, and a
# sign-off run also on any verdict but SIGNOFF PASS, since OPEN and PARTIAL exit with 0 too. --partial marks a
# step that runs some checks only (signoff run --only), whose passing verdict is SIGNOFF PARTIAL with no
# check failed.
# Sourced by scripts/signoff_all.sh; scripts/run_step_test.sh shows it failing on bad inputs.
run_step() {
    local name=$1
    shift
    local wanted="SIGNOFF PASS"
    if [ "${1:-}" = --partial ]; then
        wanted="SIGNOFF PARTIAL"
        shift
    fi
    local start=$(date +%s)
    local line
    if "$@" > "$out/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    line=$(grep -h '^SIGNOFF ' "$out/$name.log" | tail -1)
    case "$line" in
        "") ;;
        "$wanted"*) ;;
        *) verdict=FAIL ;;
    esac
    # A run of some checks must also show that none of them failed.
    if [ "$wanted" = "SIGNOFF PARTIAL" ] && { [ -z "$line" ] || grep -q '^FAIL ' "$out/$name.log"; }; then
        verdict=FAIL
    fi
    [ "$verdict" = PASS ] || failed=$((failed + 1))
    printf '%-16s %s  %5d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$line" | tee -a "$out/summary.txt"
    [ "$verdict" = PASS ]
}
