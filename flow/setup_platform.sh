#!/bin/sh
# usage: flow/setup_platform.sh BUILD_DIR
set -eu

build=${1:?build folder}
kit_flow=${FLOW_HOME:?}/platforms/ihp-sg13g2
kit_sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
target=$build/platform/ihp-sg13g2

rm -rf "$target"
mkdir -p "$build/platform"
cp -rp "$kit_flow" "$target"
chmod -R u+w "$target"

# The macros all come from the kit's new release, whose views replace the older copies in the
# platform (the single-port Liberty there gives max_capacitance in farads).
rm -f "$target"/lef/RM_IHPSG13_* "$target"/gds/RM_IHPSG13_* "$target"/lib/RM_IHPSG13_*
for lef in "$kit_sram"/lef/RM_IHPSG13_*.lef; do
  name=$(basename "$lef" .lef)
  [ "$name" = "$withdrawn" ] && continue
  cp -p "$lef" "$target/lef/"
  cp -p "$kit_sram/gds/$name.gds" "$target/gds/"
  cp -p "$kit_sram"/lib/"$name"_slow_1p08V_125C.lib "$target/lib/"
  cp -p "$kit_sram"/lib/"$name"_typ_1p20V_25C.lib "$target/lib/"
  cp -p "$kit_sram"/lib/"$name"_fast_1p32V_m55C.lib "$target/lib/"
done

# The kit characterizes its macros fast at -55 C and the cells fast at -40 C. The fast corner of
# the flow reads both under the one name "fast"; the files keep the kit's names so that the macro
# temperature stays visible in every log.
for lib in "$target"/lib/RM_IHPSG13_*_fast_1p32V_m55C.lib; do
  grep -q 'nom_temperature *: *-55' "$lib" || { echo "unexpected fast temperature in $lib" >&2; exit 1; }
done

# the withdrawn shape must not come back through another route, and the platform's download
# script still lists it
rm -f "$target"/lef/$withdrawn.lef "$target"/gds/$withdrawn.gds "$target"/lib/${withdrawn}_*.lib
rm -f "$target"/sg13g2_update.py
if find "$target" -name "*$withdrawn*" | grep -q .; then
  echo "$withdrawn is still in $target" >&2
  exit 1
fi

# The clock gate wrapper instantiates sg13g2_slgcp_1, which the platform and the Liberty bar. The
# edited files keep the kit's dates, so that a new platform does not force a new synthesis.
sed -i '/^ *sg13g2_slgcp_1 *\\$/d' "$target/config.mk"
touch -r "$kit_flow/config.mk" "$target/config.mk"
if grep -q 'sg13g2_slgcp_1' "$target/config.mk"; then
  echo "sg13g2_slgcp_1 still listed in $target/config.mk" >&2
  exit 1
fi
for lib in "$target"/lib/sg13g2_stdcell_*.lib; do
  awk '
    /^  cell \(/ { gate = ($0 ~ /\(sg13g2_slgcp_1\)/) }
    gate && /^    dont_use : true;/ { next }
    { print }
  ' "$lib" >"$lib.new"
  mv "$lib.new" "$lib"
  touch -r "$kit_flow/lib/$(basename "$lib")" "$lib"
  if awk '/^  cell \(/ { gate = ($0 ~ /\(sg13g2_slgcp_1\)/) } gate && /dont_use/ { found = 1 } END { exit !found }' "$lib"; then
    echo "dont_use left on sg13g2_slgcp_1 in $lib" >&2
    exit 1
  fi
done

touch "$target/.ready"
echo "platform ready in $target"
