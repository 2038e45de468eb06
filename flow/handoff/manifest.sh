#!/bin/bash
# Manifest of a hand-off folder: flow/handoff/manifest.sh HANDOFF
set -euo pipefail
cd "$1"

describe() {
  case $1 in
    gds/ctt_top.gds) echo "block layout, the four ctt_chan placements merged in; the SRAM macros are empty cells (the kit has no layout)" ;;
    gds/ctt_chan.gds) echo "partition layout" ;;
    def/*.def) echo "routed DEF of $(basename "$1" .def)" ;;
    lef/ctt_top.lef) echo "block abstract: signal pins on M5, VDD and VSS as the M7 straps, M1 to M7 blocked" ;;
    lef/ctt_chan.lef) echo "partition abstract: signal pins on M5, VDD and VSS as the M5 straps, M1 to M5 blocked; the one the top was built with" ;;
    netlist/*.pg.v) echo "gate-level netlist of $(basename "$1" .pg.v) with supply connections, scan chains stitched" ;;
    netlist/*.v) echo "gate-level netlist of $(basename "$1" .v) for timing, scan chains stitched" ;;
    spef/*.spef)
      name=$(basename "$1" .spef)
      echo "parasitics of ${name%_*} for the ${name##*_} corner (the kit has one RC set, so the three corners' files are equal)" ;;
    sdc/resolved/*.sdc) echo "$(basename "$1" .sdc) constraints as read, written back with every reference pin resolved; needs no sign-off script" ;;
    sdc/*.sdc) echo "$(basename "$1" .sdc) constraints with their reasons; the port budgets source /opt/signoff/sdc.tcl (at_mean_arrival)" ;;
    lib/*.lib)
      name=$(basename "$1" .lib)
      side=${name##*_}
      name=${name%_*}
      corner=${name##*_}
      rest=${name%_*}
      echo "timing model of ${rest%_*} in ${rest##*_} mode at $corner, the $side library of its pair, all arcs on clk_root, the constraints' derates inside; arcs through the SRAMs are estimates" ;;
    checks/gds.txt) echo "check that the block GDS holds the partition's own layout in four places" ;;
    checks/sdc_*.txt) echo "constraints read on the sign-off netlist without a warning of their own, and what check_setup reports" ;;
    checks/check_setup_*.txt) echo "check_setup of the constraints on the sign-off netlist" ;;
    checks/*.log) echo "log of reading the constraints" ;;
    doc/integration.rst) echo "integration notes" ;;
    doc/interface.rst) echo "port and register specification" ;;
    MANIFEST.txt) return 1 ;;
    *) echo "?" ;;
  esac
}

echo "# ctt hand-off: file, size in bytes, contents"
echo "# from CHAN_BUILD=${CHAN_BUILD:-?} TOP_BUILD=${TOP_BUILD:-?} CHAN_SIGNOFF=${CHAN_SIGNOFF:-?} TOP_SIGNOFF=${TOP_SIGNOFF:-?}"
unknown=0
while read -r path; do
  text=$(describe "$path") || continue
  [ "$text" = "?" ] && unknown=1
  printf "%-36s %12s  %s\n" "$path" "$(stat -c %s "$path")" "$text"
done < <(find . -type f | sed 's|^\./||' | sort)
if [ $unknown = 1 ]; then
  echo "manifest: files without a description" >&2
  exit 1
fi
