#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
ntaps=2
scan=0
wall=1800
threads=8
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --stages)  stages=$2; shift 2 ;;
        --work)    work=$2; shift 2 ;;
        --files)   files=$2; shift 2 ;;
        --libs)    libs=$2; shift 2 ;;
        --ntaps)   ntaps=$2; shift 2 ;;
        --wall)    wall=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --scan)    scan=1; shift ;;
        *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
    esac
done
for input in "$netlist" "$files" "$libs"; do
    [ -s "$input" ] || { echo "run.sh: missing input $input" >&2; exit 2; }
done
[ -d "$stages" ] || { echo "run.sh: missing stages folder $stages" >&2; exit 2; }

# INPUTS
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real folder with inputs one level down.
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$netlist" "$work/in/sloc.v"
cp -r "$stages" "$work/in/stages"
mapfile -t sources < <(sed -e 's/^\s*//' -e '/^\(#\|$\)/d' -e "s|^\([^/]\)|$root/\1|" "$files")
mapfile -t liberty < <(sed -e 's/^\s*//' -e '/^\(#\|$\)/d' "$libs")

# REFERENCE
ref_options=()
for lib in "${liberty[@]}"; do ref_options+=(--lib "$lib"); done
if [ $scan = 1 ]; then
    ref_options+=(--remove-port scan_out)
    # The chains' outputs are not compared, so the netlist copy keeps them as inner wires.
    perl -0pi -e 's{^(module sloc\s*\()(.*?)(\);)}{my ($head, $ports, $end) = ($1, $2, $3);
        $ports =~ s/\bscan_out\s*,\s*// or $ports =~ s/\s*,\s*scan_out\b//; "$head$ports$end"}sme' "$work/in/sloc.v"
    sed -i 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' "$work/in/sloc.v"
    if sed -n '/^module sloc/,/);/p' "$work/in/sloc.v" | grep -qw scan_out; then
        echo "run.sh: scan_out is still a port of the netlist copy" >&2
        exit 2
    fi
fi
cd "$work"
${GATESYN:-gatesyn} ref --top sloc -G NTAPS="$ntaps" "${ref_options[@]}" \
    --findings in/ref.findings -o in/ref.v "${sources[@]}" > ref.log 2>&1 \
    || { cat ref.log >&2; echo "run.sh: reference failed" >&2; exit 2; }

# Open values in the RTL may need an x of the reference to match any value, which proves less, so that is the second try.
open_values=$(grep '^\(x\|undriven\|full_case\|parallel_case\) ' in/ref.findings || true)

# JOB
write_job() {
    local liberty_list
    liberty_list=$(printf "'%s', " "${liberty[@]}")
    sed -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@GOLDEN_X@|$1|" \
        -e "s|@WALL@|$wall|" -e "s|@THREADS@|$threads|" "$here/job.yaml.in" > job.yaml
    if [ $scan = 1 ]; then
        echo "constants: {scan_en: 0}" >> job.yaml
        local fill
        fill=$(printf "'%s', " TAPCELL_ASAP7_75t_{L,R,SL} FILLER{,xp5}_ASAP7_75t_{L,R,SL} DECAPx{1,2,4,6,10}_ASAP7_75t_{L,R,SL})
        echo "ignored_cells: [${fill%, }]" >> job.yaml
    fi
}

# CHECK
# Only exit 0 is a pass: 2 means no answer, which may hide a real difference.
check() {
    write_job "$1"
    set +e
    ${EQCHECK:-eqcheck} --config job.yaml > "eqcheck-$1.out" 2>&1
    status=$?
    set -e
    echo "golden_x $1: eqcheck exit $status"
    grep -h 'Verdict' "eqcheck-$1.out" | tail -1
}

check free
if [ $status != 0 ] && [ -n "$open_values" ]; then
    echo "The RTL leaves values open:"
    echo "$open_values" | head -20
    check dont_care
fi
exit $status
