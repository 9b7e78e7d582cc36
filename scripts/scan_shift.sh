#!/usr/bin/env bash
# Scan shift through every chain, in Icarus

set -euo pipefail

check=scan_shift
source "$(dirname "$0")/icarus_common.sh"

# Read the options. With --break PORT one scan input is moved in a copy of the netlist, and the check must fail.
break_port=""
while [ $# -gt 0 ]; do
  case $1 in
    --break)
      [ $# -ge 2 ] || fail "--break needs a port"
      break_port=$2
      shift 2
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      break
      ;;
  esac
done
database=$(realpath -m "${1:-$root/build/flow/results/asap7/vgu/base/3_place.odb}")
chain_file=$(realpath -m "${2:-$(dirname "$database")/vgu_scan_chains.txt}")

# Check tools and inputs
require_tools iverilog vvp openroad timeout awk
cd "$root"
bench=tests/cases/vgu_scan_shift_tb.sv
require_files $bench sim/fakeram7_64x256.sv $cells/empty.v
[ -f "$database" ] || fail "missing netlist $database"
[ -f "$chain_file" ] || fail "missing chain file $chain_file"
case $database in
  *.odb) name=$(basename "$database" .odb) ;;
  *.v) name=$(basename "$database" .v) ;;
  *) fail "$database is neither a database (.odb) nor a netlist (.v)" ;;
esac
[ -z "$break_port" ] || name=${name}_break$break_port
run=$build/scan_$name
mkdir -p $run
echo "$check: design $database, chains $chain_file"

# Write the database's netlist without power pins
netlist=$run/$name.v
if [[ $database == *.odb ]]; then
  echo "$check: writing the netlist with openroad"
  cat > $run/write_netlist.tcl <<EOF
read_db $database
write_verilog $netlist
EOF
  openroad -no_splash -exit $run/write_netlist.tcl > $run/write_netlist.log 2>&1 \
    || { tail -20 $run/write_netlist.log; fail "openroad could not write the netlist"; }
else
  [ "$database" -ef $netlist ] || cp "$database" $netlist
fi
ports=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/\1/p' $netlist | head -1)
[ -n "$ports" ] || fail "no scan_in port in $netlist"
ports=$((ports + 1))

# Turn the chain file into the bench's include, one line per port
awk -v ports=$ports -v include=$run/vgu_scan_chains.svh '
  /^#/ || NF == 0 { next }
  NF != 6 || $1 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ || $4 < 1 || $1 >= ports || ($1 in length_of) {
    print "bad chain line " FNR ": " $0
    bad = 1
    next
  }
  { length_of[$1] = $4; name_of[$1] = $2 " " $3; if ($4 > longest) longest = $4 }
  END {
    if (bad) exit 1
    for (port = 0; port < ports; port++) {
      if (!(port in length_of)) {
        print "no chain for scan_in[" port "]"
        exit 1
      }
    }
    print "// Scan chains from the chain file\n" > include
    print "  localparam int CHAINS = " ports ";" > include
    print "  localparam int LONGEST_CHAIN = " longest ";\n" > include
    print "  function automatic int chain_length(input int port);" > include
    print "    case (port)" > include
    for (port = 0; port < ports; port++) print "      " port ": return " length_of[port] ";" > include
    print "      default: return 0;\n    endcase\n  endfunction\n" > include
    print "  function automatic string chain_name(input int port);" > include
    print "    case (port)" > include
    for (port = 0; port < ports; port++) print "      " port ": return \"" name_of[port] "\";" > include
    print "      default: return \"\";\n    endcase\n  endfunction" > include
  }' "$chain_file" || fail "chain file $chain_file does not match the $ports scan ports"

# Find every chain's head and tail among the netlist's instances, so that a stale chain file is caught. The
# database escapes brackets in instance names and the netlist does not, so the escapes are dropped first.
awk '!/^#/ && NF == 6 { gsub(/\\/, ""); print $5; print $6 }' "$chain_file" | LC_ALL=C sort -u > $run/chain_ends.txt
sed -n 's/^ *[A-Za-z0-9_]* \\\?\([^ ]*\) *(.*/\1/p' $netlist | LC_ALL=C sort -u \
  | LC_ALL=C comm -23 $run/chain_ends.txt - > $run/missing_ends.txt
[ ! -s $run/missing_ends.txt ] || fail "chain ends not in the netlist: $(head -3 $run/missing_ends.txt | tr '\n' ' ')"
# Count the scan flops in the netlist and in the chains, which must agree for the shift to reach every flop
netlist_flops=$(grep -c '^ *SDFH[A-Za-z0-9_]* ' $netlist || true)
chain_flops=$(awk '!/^#/ && NF == 6 { sum += $4 } END { print sum + 0 }' "$chain_file")
longest=$(awk '!/^#/ && NF == 6 && $4 > longest { longest = $4 } END { print longest + 0 }' "$chain_file")
echo "$check: $ports chains of $chain_flops flops, longest $longest, $netlist_flops scan flops in the netlist"
[ "$netlist_flops" -eq "$chain_flops" ] || fail "the chains hold $chain_flops flops and the netlist $netlist_flops"

# Move the scan input of the chain's last flop to the net on its first flop's, so that the chain is one flop long
if [ -n "$break_port" ]; then
  read -r head tail < <(awk -v port="$break_port" '!/^#/ && $1 == port { gsub(/\\/, ""); print $5, $6 }' "$chain_file")
  [ -n "${tail:-}" ] || fail "no chain on port $break_port to break"
  echo "$check: breaking chain $break_port, the scan input of $tail now takes that of $head"
  awk -v head="$head" -v tail="$tail" '
    function instance_start(line, name) {
      return index(line, " " name " ") || index(line, " \\" name " ")
    }
    function scan_input(line) {
      line = substr(line, index(line, ".SI(") + 4)
      sub(/\)(,|\);)[ \t]*$/, "", line)
      return line
    }
    FNR == NR {
      if (instance_start($0, head)) inside = 1
      if (inside && index($0, ".SI(")) head_input = scan_input($0)
      if (index($0, ");")) inside = 0
      next
    }
    FNR == 1 && head_input == "" { print "no scan input on " head > "/dev/stderr"; exit 1 }
    {
      if (instance_start($0, tail)) inside = 1
      if (inside && index($0, ".SI(")) {
        old_input = scan_input($0)
        start = index($0, ".SI(") + 4
        $0 = substr($0, 1, start - 1) head_input substr($0, start + length(old_input))
        moved++
      }
      if (index($0, ");")) inside = 0
      print
    }
    END { if (moved != 1) exit 1 }' $netlist $netlist > $run/broken.v || fail "could not move the scan input of $tail"
  mv $run/broken.v $netlist
fi

# Collect the netlist with the kit's cell models
sources=$(netlist_sources $netlist $run)

# Give the physical-only cells empty models at every threshold, because the placed database holds tap cells
mkdir -p $run/physical
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $cells/empty.v > $run/physical/empty_L.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $cells/empty.v > $run/physical/empty_SL.v
sources="$sources $cells/empty.v $run/physical/empty_L.v $run/physical/empty_SL.v"
require_files $sources

simulate vgu_scan_shift_tb $run "SCAN SHIFT PASS" '^ERROR' $bench $sources
