#!/bin/sh
set -eu
out=$1
macro=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# the 0.04 ns slew limit on the address and mask pins, which no cell meets, would stop repair at
# the slow corner, so the flow's copy drops it and the SDC's design-wide limit holds instead
sed -e '/max_transition *: *0\.04 *;/d' \
    "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$out/${macro}_TT_1p8V_25C.lib"

# the kit's LEF gives no gate area, so antenna repair would leave the inputs unprotected
sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
    -e '/^NAMESCASESENSITIVE/d' \
    -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' \
    "$kit/lef/$macro.lef" > "$out/$macro.lef"

grep -q 'max_transition *: *0\.04' "$out/${macro}_TT_1p8V_25C.lib" && exit 1
test "$(grep -c ANTENNAGATEAREA "$out/$macro.lef")" -eq "$(grep -c 'DIRECTION INPUT' "$out/$macro.lef")"
