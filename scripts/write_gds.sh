#!/usr/bin/env bash
# Stream out a block's GDS
set -euo pipefail
block=$1
build=build/$block
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

# name the views that the DEF's masters come from
lefs=("$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef")
gds=("$platform/gds/sg13g2_stdcell.gds")
if [ "$block" = stap ]; then
  for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
    lefs+=("$sram/lef/$macro.lef")
    gds+=("$sram/gds/$macro.gds")
  done
  lefs+=(build/stap_tile/stap_tile.lef)
  gds+=(build/stap_tile/6_final.gds)
fi
for file in "${lefs[@]}" "${gds[@]}"; do
  [ -f "$file" ] || { echo "write_gds: $file is missing" >&2; exit 1; }
done

# make the technology file
# KLayout takes the LEF paths relative to the DEF's folder, and a DEF streamed
# with wrong paths loses its vias with only a warning.
echo "write_gds: technology file for $block"
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/sg13g2.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build" \
  --map-files "$platform/sg13g2.map"

# merge the DEF with the cells' GDS
# The SRAMs hold empty placeholder cells of their bit kit.
echo "write_gds: merging $build/6_final.def"
export GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)'
klayout -zz -rd design_name="$block" -rd in_def="$build/6_final.def" -rd in_files="${gds[*]}" \
  -rd seal_file= -rd out_file="$build/6_final.gds" -rd tech_file="$build/klayout.lyt" \
  -rd layer_map="$platform/sg13g2.map" -r "$FLOW_HOME/util/def2stream.py" > "$build/logs/gds_merge.log" 2>&1 || {
  tail -20 "$build/logs/gds_merge.log" >&2; exit 1; }
if grep -q '^\[ERROR\]' "$build/logs/gds_merge.log"; then
  grep '^\[ERROR\]' "$build/logs/gds_merge.log" | head >&2
  exit 1
fi
if grep -qi 'warning.*via' "$build/logs/gds_merge.log"; then
  grep -i 'warning.*via' "$build/logs/gds_merge.log" | head >&2
  echo "write_gds: vias were lost" >&2
  exit 1
fi
echo "write_gds: wrote $build/6_final.gds"
