#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

tests_all="random latency act_pairs fill_conflict south_order drain_pressure full_banks config reset cases workload pipeline_edges"
period_ns=0.909
build_dir=${DMC_TB_BUILD:-build/tb}
build_only=0

# -b builds without running
if [[ ${1:-} == -b ]]; then
  build_only=1
  shift
fi

# DESIGN FILES
# DMC_RTL_FILES can name another file list, for a stub or a copy of the design.
rtl_list=${DMC_RTL_FILES:-rtl/files.txt}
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
  --top-module ostuni_dmc_tb -Itb -Irtl -Mdir "$build_dir/obj" -o ../ostuni_dmc_tb \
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
  printf '%-16s %6d ms  %s\n' "$test" $(( (end - start) / 1000000 )) "$last"
  grep '^FIGURE' "$log" | sed 's/^/                  /' || true
  [[ $last == "BENCH PASS" ]] || status=1
done
exit $status
