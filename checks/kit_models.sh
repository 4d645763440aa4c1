# ASAP7 cell models for Icarus (-l options) or Verilator (-v options)

# The kit ships RVT models only, so the LVT and SLVT twins are renamed from them into the
# scratch folder. In a netlist the clock reaches flops through different numbers of zero-delay
# buffers, and a flop on a short branch would change before one on a long branch samples, so
# for netlists ("gates") every flop and latch output gets 10 ps in derived sequential models.
#
# For Verilator ("verilator") the specify blocks go and the cells read their own pins, since
# only the timing checks drive the delayed_* copies. Verilator settles the clock buffers
# before any flop samples, so these models need no delay.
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

  if [[ $level == verilator ]]; then
    # As tables, the kit's sequential primitives made Verilator watch every input of every
    # flop for edges, and converting the whole block took over ten minutes. Each becomes a
    # named instance of a plain module, and the timing-check tables read 0. Only cell outputs
    # are traced, since OpenSTA gives each load the activity of its driver.
    perl -0pe 's/\bspecify\b.*?\bendspecify\b//gs; s/^\s*wire\s+delayed_[^;]*;\n//mg; s/\bdelayed_(\w+)/$1/g;
               s/^primitive .*?^endprimitive\n//msg; s/^(\s*)(altos_\w+)\s*\(/$1$2 u_$2 (/mg;
               s/^(\s*output\b.*;\n)/\/*verilator tracing_on*\/\n$1\/*verilator tracing_off*\/\n/mg' \
      "${combinational[@]}" "$sequential" > "$out/asap7_all.v"
    cat > "$out/asap7_primitives.v" <<'MODELS'
`timescale 1ns/10ps
/*verilator tracing_off*/
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r) q <= 1'b0;
    else if (s) q <= 1'b1;
    else q <= d;
endmodule
module altos_latch (output reg q, input v, input clk, input d);
  always @(clk or d)
    if (clk) q <= d;
endmodule
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule
module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
MODELS
    echo "$out/asap7_primitives.v"
    for vt in R L SL; do
      { echo "/*verilator tracing_off*/"; sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$out/asap7_all.v"; } > "$out/asap7_$vt.v"
      echo "-v $out/asap7_$vt.v"
    done
    echo "-v $models/empty.v"
    return 0
  fi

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
