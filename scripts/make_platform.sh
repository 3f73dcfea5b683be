#!/usr/bin/env bash
# ============================================================================
# make_platform.sh : kit platform copy without the withdrawn macro
# ============================================================================
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2"
target_dir="${1:?usage: make_platform.sh TARGET_DIR}"
withdrawn="RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
staging="${target_dir}.staging"
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$staging"

# ----------------------------------------------------------------------------
# Withdraw the macro
# ----------------------------------------------------------------------------
# Every view of the macro (LEF, Liberty, Verilog, GDS, CDL) carries its name
find "$staging" -name "${withdrawn}*" -print -delete

# The kit's download list of memories names it too
sed -i "/\"${withdrawn}\",/d" "$staging/sg13g2_update.py"

# ----------------------------------------------------------------------------
# Verify
# ----------------------------------------------------------------------------
# Only the removed views and the one list entry may differ from the kit
differences=$(diff -r "$source_dir" "$staging" || true)
unexpected=$(printf '%s\n' "$differences" \
    | grep -v "^Only in ${source_dir}/[a-z]*: ${withdrawn}[._]" \
    | grep -v "^diff -r ${source_dir}/sg13g2_update.py " \
    | grep -v "^[0-9]*d[0-9]*\$" \
    | grep -v "^< *\"${withdrawn}\",\$" \
    | grep -v '^$' || true)
if [ -n "$unexpected" ]; then
    echo "make_platform: unexpected difference from the kit:" >&2
    printf '%s\n' "$unexpected" >&2
    exit 1
fi
if grep -rl "$withdrawn" "$staging"; then
    echo "make_platform: $withdrawn is still named in the copy" >&2
    exit 1
fi
removed=$(printf '%s\n' "$differences" | grep -c "^Only in " || true)
echo "make_platform: $removed views of $withdrawn removed, one memory-list entry dropped"

rm -rf "$target_dir"
mv "$staging" "$target_dir"
