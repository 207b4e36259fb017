#!/bin/bash
# Usage: scripts/compare_checksums.sh REFERENCE OTHER [TABLE]
# Compares two lists written by scripts/stage_checksums.sh (one line a stage database or final GDS:
# SHA-256, then the file) and writes a reStructuredText table of every file with both checksums'
# first 16 digits and 'equal' or 'DIFFERENT'. Fails when a checksum differs, when a file is in one
# list only, when a line is not a checksum and a file, or when either list is missing or empty.
set -uo pipefail
reference=$1
other=$2
if [ -n "${3:-}" ]; then exec 3> "$3"; else exec 3>&1; fi

status=0
for list in "$reference" "$other"; do
    if [ ! -s "$list" ]; then
        echo "compare_checksums: $list is missing or empty" >&2
        exit 1
    fi
    if grep -qvE '^[0-9a-f]{64}  [A-Za-z0-9_./-]+$' "$list"; then
        echo "compare_checksums: $list has lines that are not a checksum and a file:" >&2
        grep -vE '^[0-9a-f]{64}  [A-Za-z0-9_./-]+$' "$list" | head -5 >&2
        exit 1
    fi
done

rows=$(mktemp)
trap 'rm -f "$rows"' EXIT
# Every file named in either list, in the order of the reference, then those only in the other.
awk 'NR == FNR { ref[$2] = $1; order[++n] = $2; next }
     { oth[$2] = $1; if (!($2 in ref)) extra[++m] = $2 }
     END {
         for (i = 1; i <= n; i++) { f = order[i]; print f, ref[f], (f in oth) ? oth[f] : "-" }
         for (i = 1; i <= m; i++) { f = extra[i]; print f, "-", oth[f] }
     }' "$reference" "$other" > "$rows"

width=0
while read -r file _ _; do [ ${#file} -gt $width ] && width=${#file}; done < "$rows"
rule=$(printf '%*s' "$width" '' | tr ' ' '=')
{
    printf '%s  ================  ================  =========\n' "$rule"
    printf "%-${width}s  %-16s  %-16s  %s\n" "File" "Reference" "Other" "Result"
    printf '%s  ================  ================  =========\n' "$rule"
    while read -r file ref oth; do
        if [ "$ref" = "-" ] || [ "$oth" = "-" ]; then
            result=MISSING
        elif [ "$ref" = "$oth" ]; then
            result=equal
        else
            result=DIFFERENT
        fi
        printf "%-${width}s  %-16s  %-16s  %s\n" "$file" "${ref:0:16}" "${oth:0:16}" "$result"
    done < "$rows"
    printf '%s  ================  ================  =========\n' "$rule"
} >&3

different=$(awk '$2 == "-" || $3 == "-" || $2 != $3' "$rows" | wc -l)
total=$(wc -l < "$rows")
if [ "$different" -ne 0 ]; then
    echo "compare_checksums: $different of $total files differ or are in one list only" >&2
    status=1
else
    echo "compare_checksums: all $total files equal" >&2
fi
exit $status
