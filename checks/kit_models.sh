# ASAP7 cell models for Icarus, as -l options

# The kit ships RVT models only, so the LVT and SLVT twins are renamed from them into the
# scratch folder. In a netlist the clock reaches flops through different numbers of zero-delay
# buffers, and a flop on a short branch would change before one on a long branch samples, so
# for netlists ("gates") every flop and latch output gets 10 ps in derived sequential models.
kit_models() {
  local out=$1 level=${2:-rtl}
  local models=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local sequential=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  local combinational=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v)
  local file vt
  mkdir -p "$out"
  for file in "${combinational[@]}" "$sequential" "$models/empty.v"; do
    [[ -f $file ]] || { echo "missing cell model $file" >&2; return 1; }
  done
  for file in "${combinational[@]}" "$models/empty.v"; do
    echo "-l $file"
  done

  if [[ $level == gates ]]; then
    sed -E 's/^(\s*)buf \((QN?),/\1buf #0.01 (\2,/' "$sequential" > "$out/asap7_SEQ_R.v"
    echo "-l $out/asap7_SEQ_R.v"
  else
    echo "-l $sequential"
  fi

  for vt in L SL; do
    # Primitives stay in the kit's file, so the twins leave them out.
    { cat "${combinational[@]}"; sed -E 's/^(\s*)buf \((QN?),/\1buf #0.01 (\2,/' "$sequential"; } |
      awk '/^primitive /{skip=1} !skip{print} /^endprimitive/{skip=0}' |
      sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/asap7_$vt.v"
    echo "-l $out/asap7_$vt.v"
  done
}
