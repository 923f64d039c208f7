#!/bin/bash
# Usage: tests/slice_index_fault.sh SLICE FOLDER COMMAND...
# COMMAND runs the bench in the simulator, with a file list among its words that names SLICE. The workload runs
# on a copy of the slice whose index is taken from address bits 3:0 instead of 4:1, which the slice's read-side
# check must stop.
set -euo pipefail

slice=$1
folder=$2
shift 2
mkdir -p "$folder"

# FAULTY SLICE
faulty=$folder/$(basename "$slice")
sed -e 's/write_address\[4:1\]/write_address[3:0]/' -e 's/read_address\[4:1\]/read_address[3:0]/' "$slice" > "$faulty"
if [ "$(diff "$slice" "$faulty" | grep -c '^>')" -ne 2 ]; then
    echo "no write and read index on address bits 4:1 in $slice" >&2
    exit 2
fi

# FILE LIST
# The list that names the slice is replaced by a copy that names the faulty one in its place.
words=()
lists=0
for word in "$@"; do
    if [ -f "$word" ] && grep -qxF "$slice" "$word"; then
        list=$folder/$(basename "$word")
        awk -v slice="$slice" -v faulty="$faulty" '$0 == slice {print faulty; next} {print}' "$word" > "$list"
        words+=("$list")
        lists=$((lists + 1))
    else
        words+=("$word")
    fi
done
if [ "$lists" -ne 1 ]; then
    echo "$lists file lists name $slice, expected one" >&2
    exit 2
fi

# WORKLOAD
exec "${words[@]}" +test=workload
