# run-time copies of the platform's cell models, one for each threshold voltage in the netlist
write_cell_models() {
  local out=$1
  local netlist=$2
  local source=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local families="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"
  local flavour family file

  for family in $families; do
    [ -r "$source/asap7sc7p5t_$family.v" ] || { echo "no cell models at $source/asap7sc7p5t_$family.v" >&2; return 1; }
  done
  mkdir -p "$out" || return 1

  for flavour in $(grep -oE '_ASAP7_75t_(R|L|SL)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
    for family in $families; do
      file=$out/${family}_$flavour.v
      # flop and latch outputs get 10 ps, because with zero-delay models a flop whose clock passes more
      # gates can sample its neighbour's new value in the same time step, and a chain then skips a bit
      sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
        "$source/asap7sc7p5t_$family.v" > "$file" || return 1
      echo "$file"
    done
  done
  echo "$source/empty.v"
}
