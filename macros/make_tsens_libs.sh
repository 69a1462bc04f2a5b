#!/bin/bash
set -e
template="$(cd "$(dirname "$0")" && pwd)/tsens_14x10.lib.in"
out="${1:-$(dirname "$template")}"
mkdir -p "$out"
gen() { sed -e "s/@CORNER@/$1/g" -e "s/@VOLTAGE@/$2/g" -e "s/@TEMPERATURE@/$3/g" -e "s/@CONDITIONS@/$4/g" -e "s/@LEAKAGE@/$5/g" -e "s/@SLEW@/$6/g" "$template" > "$out/tsens_14x10_$1.lib"; }
gen ss 0.63 100 PVT_0P63V_100C 252000000 30
gen tt 0.70 25 PVT_0P7V_25C 280000000 25
gen ff 0.77 0 PVT_0P77V_0C 308000000 20
