#!/usr/bin/env bash
# eqcheck of NETLIST against the RTL in folder OUT: exit 0 equal, 1 a difference, 2 no answer
set -euo pipefail
trap 'exit 2' ERR

netlist=$1
out=$2
: "${DESIGN:?}" "${RTL_FILELIST:?}" "${SLOW_LIBS:?}" "${THREADS:?}"
: "${EQUIVALENCE_CLOCKS:?}" "${EQUIVALENCE_HELD:?}" "${EQUIVALENCE_UNCOMPARED:?}"
budget=${EQUIVALENCE_BUDGET_S:-900}

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below
rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# Reference without the uncompared outputs
sources=$(grep -v -e '^[[:space:]]*$' -e '^[[:space:]]*//' -e '^[[:space:]]*#' "$RTL_FILELIST")
libraries=()
for lib in $SLOW_LIBS; do
    libraries+=(--lib "$lib")
done
removed=()
for port in $EQUIVALENCE_UNCOMPARED; do
    removed+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${libraries[@]}" "${removed[@]}" --threads "$THREADS" \
    -o "$out/in/ref.v" --findings "$out/in/ref.findings" $sources

# Netlist copy with those outputs turned into wires
awk -v ports="$EQUIVALENCE_UNCOMPARED" '
    BEGIN { split(ports, list, " "); for (i in list) drop[list[i]] = 1 }
    state == 0 && /^module / { header = $0; state = 1; if ($0 ~ /\);/) print_header(); next }
    state == 1 { header = header "\n" $0; if ($0 ~ /\);/) print_header(); next }
    state == 2 && $1 == "output" && ($NF in dropped) { sub(/output/, "wire"); print; done[$NF] = 1; next }
    { print }
    END {
        for (name in drop) if (!((name ";") in done)) { print "no output " name " in the netlist" > "/dev/stderr"; exit 1 }
    }
    function print_header(   first, last, names, count, i, name, kept) {
        first = index(header, "(")
        last = length(header)
        while (substr(header, last, 1) != ")") last--
        count = split(substr(header, first + 1, last - first - 1), names, ",")
        kept = ""
        for (i = 1; i <= count; i++) {
            name = names[i]
            gsub(/[ \t\n]/, "", name)
            if (name in drop) { dropped[name ";"] = 1; continue }
            kept = kept (kept == "" ? "" : ",\n    ") name
        }
        print substr(header, 1, first) kept ");"
        state = 2
    }' "$netlist" > "$out/in/net.v"

# Job. With two clocks eqcheck needs its pulse guards off (control_rule), so glitches and clock crossings
# are left to the timing checks.
quoted() {
    local words=()
    for word in "$@"; do
        words+=("'$word'")
    done
    local IFS=,
    echo "[${words[*]}]"
}
held=""
for pair in $EQUIVALENCE_HELD; do
    held+="${held:+, }${pair%%=*}: ${pair#*=}"
done
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted $SLOW_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIVALENCE_CLOCKS)
control_rule: off
constants: {$held}
threads: $THREADS
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Proof. A time-out beyond the tool's own budget guards against a hang.
cd "$out"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: proved equal" ;;
    1) echo "equivalence: a difference was found" ;;
    *) echo "equivalence: no answer (eqcheck exit $status)"; exit 2 ;;
esac
exit $status
