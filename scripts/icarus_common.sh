# Common steps of the Icarus checks, sourced by each check with $check set to its name

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECKS_DIR:-$root/build/checks}
timeout_s=${CHECK_TIMEOUT:-900}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rtl_dir=${VGU_RTL:-rtl}

fail() {
  echo "$check: FAIL $*" >&2
  exit 1
}

# Check tools and files
require_tools() {
  for tool in "$@"; do
    command -v $tool > /dev/null || fail "missing tool $tool"
  done
}

require_files() {
  for file in "$@"; do
    [ -f $file ] || fail "missing file $file"
  done
}

# List the RTL files of design.json, read from $rtl_dir
rtl_files() {
  jq -r '.files[]' design.json | sed "s|^rtl/|$rtl_dir/|" | tr '\n' ' '
}

# Give the sources of a netlist with the kit's cell models. The kit models only the RVT cells, so renamed
# copies in the run folder stand in for LVT and SLVT. Every copy gives the flip-flops and latches a 10 ps
# clock-to-output delay: the clock tree has no delay in Icarus, and without it a register that sits fewer
# buffers down the tree would pass its new value to one further down within the same edge.
netlist_sources() {
  local netlist=$1
  local folder=$2/cells
  [ -d "$cells" ] || fail "missing cell models in $cells"
  rm -rf $folder
  mkdir -p $folder
  for model in $cells/asap7sc7p5t_*.v; do
    base=$(basename $model .v)
    for vt in R L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
          -e 's/buf (QN, int_fwire_IQN);/buf #0.01 (QN, int_fwire_IQN);/' \
          -e 's/buf (Q, int_fwire_IQ);/buf #0.01 (Q, int_fwire_IQ);/' $model > $folder/${base}_$vt.v
    done
  done
  grep -q 'buf #0.01 (QN' $folder/*SEQ*_R.v || fail "no flip-flop output found to delay in the cell models"
  echo "sim/fakeram7_64x256.sv $netlist $folder/*.v"
}

# Compile and simulate a bench, then judge it by its last line and its error lines:
# simulate TOP RUN_FOLDER PASS_LINE ERROR_PATTERN SOURCES...
simulate() {
  local top=$1
  local run=$2
  local pass_line=$3
  local errors=$4
  shift 4

  # Build without the clocked assertions, which Icarus does not take
  echo "$check: compiling with iverilog -g2012 -gno-assertions"
  start=$(date +%s)
  if ! iverilog -g2012 -gno-assertions -I tests/cases -I $run -s $top -o $run/sim.vvp "$@" > $run/compile.log 2>&1; then
    grep -v 'sorry: ifnone' $run/compile.log | tail -20
    fail "compile error, see $run/compile.log"
  fi

  # Simulate, printing progress and holding back the error lines
  echo "$check: simulating, log $run/sim.log"
  set +e
  timeout $timeout_s vvp -n $run/sim.vvp | tee $run/sim.log \
    | grep --line-buffered -v -e '^ERROR' -e "$errors" -e 'finish called' | sed -u "s/^/$check:   /"
  code=${PIPESTATUS[0]}
  set -e
  seconds=$(( $(date +%s) - start ))
  [ $code -eq 124 ] && fail "time-out after $timeout_s s"
  [ $code -eq 0 ] || fail "simulator exit code $code"
  grep -e '^ERROR' -e "$errors" $run/sim.log | head -20 | sed "s/^/$check:   /" || true
  last=$(grep -v '\$finish called' $run/sim.log | tail -1)
  if [ "$last" != "$pass_line" ] || grep -q '^ERROR' $run/sim.log; then
    fail "on $name in $seconds s (last line: $last)"
  fi
  echo "$check: PASS on $name in $seconds s"
}
