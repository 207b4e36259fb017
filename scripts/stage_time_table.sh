#!/bin/bash
# Usage: scripts/stage_time_table.sh STAGE_TIMES_LOG [TABLE]
# Turns the wall-time log that scripts/stage_time.sh writes (one line a tool run: end time, seconds,
# exit status, command) into a reStructuredText table: each run's start and end (UTC), what it ran
# (a flow stage by its log, a sign-off run by its configuration), minutes and exit status, with the
# span from the first start to the last end. Fails on a line it cannot read or an empty log.
set -uo pipefail
log=$1
if [ -n "${2:-}" ]; then exec 3> "$2"; else exec 3>&1; fi
if [ ! -s "$log" ]; then
    echo "stage_time_table: $log is missing or empty" >&2
    exit 1
fi
pattern='^[0-9]{4}-[0-9]{2}-[0-9]{2}T[0-9]{2}:[0-9]{2}:[0-9]{2}Z +[0-9]+ s status [0-9]+ .+$'
if grep -qvE "$pattern" "$log"; then
    echo "stage_time_table: $log has lines it cannot read:" >&2
    grep -vE "$pattern" "$log" | head -5 >&2
    exit 1
fi
rows=$(mktemp)
trap 'rm -f "$rows"' EXIT
while read -r end seconds _ _ status command; do
    end_s=$(date -u -d "$end" +%s)
    start=$(date -u -d "@$((end_s - seconds))" +%H:%M:%S)
    case "$command" in
        *" -log "*) what=$(sed -E 's/.* -log (build\/)?([^ ]+)\.log .*/\2/; s/\/logs\//: /' <<< "$command") ;;
        *" -l "*) what=$(sed -E 's/.* -l (build\/)?([^ ]+)\.log .*/\2/; s/\/logs\//: /' <<< "$command") ;;
        *"signoff run "*) what=$(sed -E 's/.*signoff run (signoff\/)?([^ ]+)\.toml.*/signoff run \2/' <<< "$command") ;;
        *) what="$(awk '{ print $1 }' <<< "$command") $(awk '{ print $NF }' <<< "$command")" ;;
    esac
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$((end_s - seconds))" "$start" "$(date -u -d "$end" +%H:%M:%S)" "$what" "$seconds" "$status"
done < "$log" | sort -n -k1,1 -s > "$rows"
width=$(awk -F'\t' '{ if (length($4) > w) w = length($4) } END { print (w < 8 ? 8 : w) }' "$rows")
rule=$(printf '%*s' "$width" '' | tr ' ' '=')
{
    printf '========  ========  %s  =======  ======\n' "$rule"
    printf "%-8s  %-8s  %-${width}s  %7s  %s\n" Start End Run Minutes Status
    printf '========  ========  %s  =======  ======\n' "$rule"
    awk -F'\t' -v w="$width" '{ printf "%-8s  %-8s  %-" w "s  %7.1f  %s\n", $2, $3, $4, $5 / 60, $6 }' "$rows"
    printf '========  ========  %s  =======  ======\n' "$rule"
} >&3
first=$(head -1 "$rows" | cut -f1)
last=$(while read -r end seconds _; do date -u -d "$end" +%s; done < "$log" | sort -n | tail -1)
echo "stage_time_table: $(wc -l < "$rows") runs from $(date -u -d "@$first" +%FT%TZ) to $(date -u -d "@$last" +%FT%TZ), $(( (last - first) / 60 )) min" >&2
