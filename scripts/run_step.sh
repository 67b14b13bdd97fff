# run_step NAME COMMAND...: runs COMMAND with its output in $out/NAME.log, prints one line a step into
# $out/summary.txt, and adds 1 to $failed when the step fails. A step fails on a non-zero exit, and a
# sign-off run also on any verdict but SIGNOFF PASS, since OPEN and PARTIAL exit with 0 too.
# Sourced by scripts/signoff_all.sh; scripts/run_step_test.sh shows it failing on bad inputs.
run_step() {
    local name=$1
    shift
    local start=$(date +%s)
    local line
    # A sign-off run passes only with SIGNOFF PASS: OPEN and PARTIAL also exit with 0.
    if "$@" > "$out/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    line=$(grep -h '^SIGNOFF ' "$out/$name.log" | tail -1)
    case "$line" in
        ""|"SIGNOFF PASS"*) ;;
        *) verdict=FAIL ;;
    esac
    [ "$verdict" = PASS ] || failed=$((failed + 1))
    printf '%-16s %s  %5d s  %s\n' "$name" "$verdict" $(( $(date +%s) - start )) "$line" | tee -a "$out/summary.txt"
    [ "$verdict" = PASS ]
}
