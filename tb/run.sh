#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

period_ns=0.909
build_only=0

# LEVEL
# DMC_LEVEL picks the top: ostuni_dmc (six frame banks) or ostuni_dmc_b8 (eight). Each list
# follows the plusargs of its design file, and names joined by commas run in turn.
level=${DMC_LEVEL:-ostuni_dmc}
case $level in
  ostuni_dmc)
    tests_all="random latency act_pairs fill_conflict south_order drain_pressure full_banks config reset cases workload pipeline_edges"
    default_list=rtl/files.txt
    default_build=build/tb
    defines=()
    ;;
  ostuni_dmc_b8)
    tests_all="random latency,read_stream act_pairs fill_conflict south_order drain_pressure full_banks config,reset cases workload workload_dirty pipeline_edges"
    default_list=rtl/files_b8.txt
    default_build=build/tb_b8
    defines=(+define+DMC_B8)
    ;;
  *)
    echo "run.sh: unknown level $level" >&2
    exit 1
    ;;
esac
build_dir=${DMC_TB_BUILD:-$default_build}

# -b builds without running
if [[ ${1:-} == -b ]]; then
  build_only=1
  shift
fi

# DESIGN FILES
# DMC_RTL_FILES can name another file list, for a stub or a copy of the design.
rtl_list=${DMC_RTL_FILES:-$default_list}
if [[ ! -f $rtl_list ]]; then
  echo "run.sh: $rtl_list not found" >&2
  exit 1
fi
design_files=()
while read -r file _; do
  [[ -z $file || $file == \#* ]] && continue
  design_files+=("$file")
done < "$rtl_list"
shopt -s nullglob
sim_files=(sim/*.v)
shopt -u nullglob

bench_files=(tb/dmc_tb_pkg.sv tb/dmc_board_memory.sv tb/dmc_ref_model.sv tb/ostuni_dmc_tb.sv)

# BUILD
mkdir -p "$build_dir"
verilator --binary --timing -j 4 -Wno-fatal \
  --top-module ostuni_dmc_tb -Itb -Irtl -Mdir "$build_dir/obj" -o ../ostuni_dmc_tb ${defines[@]+"${defines[@]}"} \
  "${sim_files[@]}" "${design_files[@]}" "${bench_files[@]}" > "$build_dir/build.log" 2>&1 || {
  tail -40 "$build_dir/build.log" >&2
  echo "run.sh: build failed, see $build_dir/build.log" >&2
  exit 1
}
[[ $build_only == 1 ]] && exit 0

# RUNS
tests=("$@")
[[ ${#tests[@]} == 0 ]] && read -r -a tests <<< "$tests_all"
status=0
for test in "${tests[@]}"; do
  log=$build_dir/$test.log
  start=$(date +%s%N)
  "$build_dir/ostuni_dmc_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || true
  end=$(date +%s%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-24s %6d ms  %s\n' "$test" $(( (end - start) / 1000000 )) "$last"
  grep '^FIGURE' "$log" | sed 's/^/                          /' || true
  [[ $last == "BENCH PASS" ]] || status=1
done
exit $status
