#!/bin/bash
# Fail on any reference to the withdrawn 512x32 SRAM
#
# Usage: scripts/check_withdrawn.sh [ROOT]

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)

# The name is put together from parts so that this script never matches itself.
name="sky130_sram_2kbyte""_1rw1r_32x512_8"

# Sources, configuration and documents
places=$(grep -rlaF --exclude-dir=.git --exclude-dir=build -e "$name" "$root")

# Built platform, netlists and databases
if [ -d "$root/build/" ]; then
    places+=$'\n'$(grep -rlaF -e "$name" "$root/build/platform" 2>/dev/null)
    places+=$'\n'$(find -L "$root/build/" -type f \
        \( -name '*.v' -o -name '*.sv' -o -name '*.odb' -o -name '*.def' -o -name '*.lef' \
        -o -name '*.lib' -o -name '*.gds' -o -name '*.mk' -o -name '*.sdc' -o -name '*.json' \) \
        -exec grep -laF -e "$name" {} + 2>/dev/null)
fi

places=$(echo "$places" | sed '/^$/d' | sort -u)
if [ -n "$places" ]; then
    echo "withdrawn macro referenced in:"
    echo "$places"
    echo "check-withdrawn: FAIL"
    exit 1
fi
echo "check-withdrawn: pass"
