#!/usr/bin/env bash
# ============================================================================
# make_sram_views.sh : SRAM Liberty views with the output load limit fixed
# ============================================================================
# The kit's 512x64 views give A_DOUT a max_capacitance of 6.4e-14 in a file
# whose unit is 1 pF, which the resizer rejects (RSZ-0169). The copies take
# 0.064 pF, the last load of the pin's own delay tables. Nothing else changes.
set -euo pipefail

platform_dir="${1:?usage: make_sram_views.sh PLATFORM_DIR TARGET_DIR}"
target_dir="${2:?usage: make_sram_views.sh PLATFORM_DIR TARGET_DIR}"
sram="RM_IHPSG13_1P_512x64_c2_bm_bist"

mkdir -p "$target_dir"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
    source_lib="$platform_dir/lib/${sram}_${corner}.lib"
    target_lib="$target_dir/${sram}_${corner}.lib"

    grep -q 'capacitive_load_unit *( *1 *, *pf *)' "$source_lib"
    sed 's/max_capacitance  : "6.4e-14" ;/max_capacitance  : 0.064 ;/' "$source_lib" > "$target_lib"

    changed=$(diff "$source_lib" "$target_lib" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ]; then
        echo "make_sram_views: expected one changed line in $target_lib, found $changed" >&2
        exit 1
    fi
done
echo "make_sram_views: $sram views written to $target_dir"
