#!/usr/bin/env bash
# ==============================================================================
# drc_split.sh    Kit's extra DRC rules run one rule group at a time
# ==============================================================================
#
# Usage: drc_split.sh GDS TOP_CELL OUT_DIR [GROUP ...]
#
# Groups run in the order given (all of them by default), one per core of
# CORES, each under a wall limit of LIMIT. The groups named in BY_RULE also
# get one deck per rule, named after the rule (LU.a), which can be run in
# place of a group. OUT_DIR must lie outside the repository, because it
# receives copies of the kit's deck.

set -u

gds=${1:?GDS file}
top_cell=${2:?top cell}
out=${3:?output folder}
shift 3

cores=${CORES:-0}
limit=${LIMIT:-3h}
python=${PYTHON_EXE:-python3}
klayout=${KLAYOUT:-klayout}
deck=${DECK:-$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc}
repo=$(cd "$(dirname "$0")/.." && pwd)

all_groups="metalfiller sealring pad slit devices resistor thickgateox npn
            wells unread gatpoly metal cont implant activ latchup"
groups=(${@:-$all_groups})

# Inputs
# The build folder is a link out of the checkout, so both the written and
# the resolved output paths are held against the checkout and its build.
[[ -r $gds && -r $deck ]] || { echo "cannot read $gds or $deck" >&2; exit 1; }
gds=$(realpath "$gds")
for inside in "$repo" "$(realpath -m "$repo/build")"; do
    for path in "$(realpath -ms "$out")" "$(realpath -m "$out")"; do
        if [[ $path/ == "$inside"/* ]]; then
            echo "$out lies inside the repository or its build" >&2
            exit 1
        fi
    done
done
mkdir -p "$out" || exit 1
out=$(realpath "$out")

# Group decks
# Every deck keeps the kit's preamble and layer inputs, the derived layers
# that its rules read (in the kit's order) and those rules. The group
# "unread" holds the derived layers that no rule reads, which the whole deck
# still computes. Before every statement a line with the time and memory is
# written to the group's marks file, because KLayout holds back the log
# until the run ends.
"$python" - "$deck" "$out" "${BY_RULE:-}" <<'PYTHON' || { echo "deck split failed" >&2; exit 1; }
import re
import sys
from pathlib import Path

GROUPS = {
    "wells":       "NW PWB NBL NBLB",
    "activ":       "Act AFil",
    "thickgateox": "TGO",
    "gatpoly":     "Gat GFil",
    "implant":     "pSD nSDB EXTB Sal",
    "cont":        "Cnt CntB",
    "metal":       "M1 M2 M3 M4 M5 V1 V2 V3 V4",
    "metalfiller": "M1Fil M2Fil M3Fil M4Fil M5Fil TM1Fil TM2Fil",
    "npn":         "npnG2 npn13G2 npn13G2L npn13G2V",
    "resistor":    "Rsil Rppd Rhi",
    "devices":     "nmosi Sdiod MIM",
    "pad":         "Pad Padc LBE",
    "sealring":    "Seal",
    "latchup":     "LU",
    "slit":        "Slt",
}
PREFIX = {prefix: group for group, prefixes in GROUPS.items() for prefix in prefixes.split()}

MARK = '''
$split_marks = File.open($marks, "a")
$split_marks.sync = true
$split_start = Time.now
def split_mark(what)
  $split_marks.puts(format("%9.1f s %7d MB %s", Time.now - $split_start, RBA::Timer.memory_size / 1048576, what))
end
'''

deck, out, by_rule = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3].split()
lines = deck.read_text().splitlines()

# Sections
start = lines.index("$start_time = Time.now")
first_rule = next(i for i in range(start, len(lines)) if lines[i].startswith("-> "))
footer = next(i for i in range(first_rule, len(lines)) if lines[i].startswith('puts("Number of DRC errors'))

assignment = re.compile(r"^([A-Za-z_]\w*) = (.*)$")
word = re.compile(r"\b[A-Za-z_]\w*\b")
string = re.compile(r'"[^"]*"')

def names(text):
    return set(word.findall(string.sub('""', text)))

# Layers
inputs, derived, order = [], {}, []
for line in lines[start + 1:first_rule]:
    if not line.strip():
        continue
    match = assignment.match(line)
    if not match:
        sys.exit(f"unparsed layer line: {line}")
    name, expression = match.groups()
    if expression.startswith("source."):
        inputs.append(line)
    else:
        derived[name] = (line, names(expression))
        order.append(name)

# Rule blocks
blocks, conditions, block = [], [], None
for line in lines[first_rule:footer]:
    stripped = line.strip()
    if block is None:
        if not stripped:
            continue
        if re.match(r"^if \$\w+$", line):
            conditions.append(line)
        elif line == "end" and conditions:
            conditions.pop()
        elif stripped.startswith("-> ") and not stripped.startswith("end.()"):
            block = [line]
        else:
            sys.exit(f"unparsed rule line: {line}")
        continue
    if stripped.startswith("-> "):
        sys.exit(f"nested rule block: {line}")
    block.append(line)
    if stripped.startswith("end.()"):
        text = "\n".join(block)
        rules = re.findall(r'output\("([^"]+)"', text)
        owners = {PREFIX.get(rule.split(".")[0]) for rule in rules}
        if len(owners) != 1 or None in owners:
            sys.exit(f"rule block without one known group: {rules}")
        blocks.append((owners.pop(), rules, list(conditions), block, names(text)))
        block = None
if conditions or block:
    sys.exit("unbalanced rule section")

def closure(used):
    need, todo = set(), [name for name in used if name in derived]
    while todo:
        name = todo.pop()
        if name not in need:
            need.add(name)
            todo += [other for other in derived[name][1] if other in derived]
    return need

read = set().union(*(closure(entry[4]) for entry in blocks))
unread = [name for name in order if name not in read]

# Decks
def write(deck_name, mine, need):
    body = lines[:start] + [MARK, lines[start]] + inputs
    for name in order:
        if name in need:
            body += [f'split_mark("layer {name}")', derived[name][0]]
    for _, rules, held, statements, _ in mine:
        body += held + [f'split_mark("rule {" ".join(rules)}")'] + statements + ["end"] * len(held)
    body += ['split_mark("end")'] + lines[footer:]
    (out / f"{deck_name}.drc").write_text("\n".join(body) + "\n")
    rules = list(dict.fromkeys(rule for entry in mine for rule in entry[1]))
    listing.append(f"{deck_name}\t{len(rules)}\t{len(need)}\t{' '.join(rules)}")

listing = []
for group in list(GROUPS) + ["unread"]:
    mine = [entry for entry in blocks if entry[0] == group]
    write(group, mine, closure(set().union(*(entry[4] for entry in mine)) if mine else set(unread)))
    if group in by_rule:
        for entry in mine:
            write(entry[1][0], [entry], closure(entry[4]))
(out / "groups.tsv").write_text("\n".join(listing) + "\n")
print(f"{len(blocks)} rule blocks, {len(order)} derived layers, {len(unread)} of them read by no rule")
PYTHON

for group in "${groups[@]}"; do
    [[ -r $out/$group.drc ]] || { echo "no group $group" >&2; exit 1; }
done

# Runs
run_group() {
    local group=$1 core=$2
    cd "$out" || exit 1
    taskset -c "$core" /usr/bin/time -v -o "$group.time" \
        timeout --kill-after=1m "$limit" "$klayout" -b -r "$out/$group.drc" \
            -rd input="$gds" -rd report="$out/$group.lyrdb" \
            -rd marks="$out/$group.marks" \
            -rd top_cell="$top_cell" -rd topcell="$top_cell" \
            -rd thr=1 -rd threads=1 -rd run_mode=flat \
            -rd log=/dev/null -rd no_recommended=false \
        > "$group.log" 2>&1
    echo $? > "$group.rc"
}

declare -A core_of
free=(${cores//,/ })
for group in "${groups[@]}"; do
    if (( ${#free[@]} == 0 )); then
        wait -n -p finished
        free+=("${core_of[$finished]}")
        unset "core_of[$finished]"
    fi
    core=${free[0]}
    free=("${free[@]:1}")
    rm -f "$out/$group".{log,rc,time,lyrdb,marks}
    run_group "$group" "$core" &
    core_of[$!]=$core
    echo "$group started on core $core, PID $!"
done
wait

# Summary
# A group that timed out is reported with the statement it was in. KLayout
# can ignore the limit's first signal inside one operation, so a run that
# had to be killed counts as not ended too. Its peak memory is taken from
# the marks, because /usr/bin/time loses it with the run. The exit status is
# 1 when a group did not start or its log cannot be read, and 2 when one did
# not end.
status=0
printf "%-12s %8s %8s %8s  %s\n" group wall_s peak_MB markers state | tee "$out/summary.txt"
for group in "${groups[@]}"; do
    log=$out/$group.log
    if [[ ! -s $out/$group.marks ]]; then
        echo "$group did not start" >&2
        status=1
        continue
    fi
    rc=$(cat "$out/$group.rc" 2>/dev/null || echo none)
    if [[ $rc == 0 ]] && ! grep -q "^Number of DRC errors" "$log" 2>/dev/null; then
        echo "$group log cannot be read" >&2
        status=1
        continue
    fi
    wall=$(awk -F': ' '/Elapsed \(wall clock\)/ {
        n = split($2, part, ":"); seconds = 0
        for (i = 1; i <= n; i++) seconds = seconds * 60 + part[i]
        printf "%.0f", seconds }' "$out/$group.time" 2>/dev/null)
    peak=$(awk -F': ' '/Maximum resident set size/ { printf "%.0f", $2 / 1024 }' "$out/$group.time" 2>/dev/null)
    markers=$(sed -n 's/^Number of DRC errors for maximum rule set: //p' "$log")
    case $rc in
        0)   state=ended ;;
        124|137)
             state="not ended, in: $(tail -n 1 "$out/$group.marks" | cut -c 24-)"
             peak=$(awk '$3 > peak { peak = $3 } END { print peak }' "$out/$group.marks")
             (( status == 0 )) && status=2 ;;
        *)   state="exit $rc"
             (( status == 0 )) && status=2 ;;
    esac
    [[ -n $wall && -n $peak ]] || { echo "$group has no time record" >&2; status=1; }
    printf "%-12s %8s %8s %8s  %s\n" "$group" "${wall:--}" "${peak:--}" "${markers:--}" "$state" | tee -a "$out/summary.txt"
done
exit $status
