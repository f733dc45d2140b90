# ============================================================================
# window_mutant_model.py : AIGER model of the window mutant proof
# ============================================================================
#
# Run as: PROOF_SOURCES=DIR PROOF_MODEL=FILE.aig PROOF_GATE_LIB=LIB \
#         yosys -y tests/proofs/window_mutant_model.py
# The gate lemma shows the wrapper around the kit gate equal to an enable on
# the registers behind it, so every gated register here becomes one with an
# enable of ENA | SE on the ungated clock, and one clock is left.

import os
import sys

from pyosys import libyosys as ys

source_dir = os.environ["PROOF_SOURCES"]
model_file = os.environ["PROOF_MODEL"]
gate_cell = "ICGx1_ASAP7_75t_R"

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print(f"FAIL proof model: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Read and flatten
# ----------------------------------------------------------------------------

sources = open(os.path.join(source_dir, "sources.txt")).read().split()
run("read_liberty -lib " + os.environ["PROOF_GATE_LIB"])
run("read_slang --top ssu_channel " + " ".join(os.path.join(source_dir, name) for name in sources))
run("hierarchy -top ssu_channel")
run("proc")
run("flatten")

# Each net then has one name on every cell port
run("opt_clean")
module = design.top_module()


def bits(signal):
    return tuple((bit.wire.name.str(), bit.offset) if bit.wire else ("", bit.data)
                 for bit in signal.bits())

# ----------------------------------------------------------------------------
# Gated clocks to enables
# ----------------------------------------------------------------------------

# The design's own assertions go, as in the mutant runs
run("chformal -remove t:$check a:src=*window_mutant_check* %d")

gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\" + gate_cell]
if not gates:
    fail(f"no {gate_cell} instance found")

converted = 0
for gate in gates:
    gated_clock = bits(gate.getPort(ys.IdString("\\GCLK")))
    clock = gate.getPort(ys.IdString("\\CLK"))
    enable = module.Or(ys.IdString("$auto$gate_enable$" + gate.name.str()),
                       gate.getPort(ys.IdString("\\ENA")),
                       gate.getPort(ys.IdString("\\SE")))
    readers = 0
    for cell in module.cells_.values():
        for port, signal in cell.connections().items():
            if cell.input(port) and set(bits(signal)) & set(gated_clock):
                if cell.type.str() not in ("$dff", "$memwr_v2", "$memrd_v2") or port.str() != "\\CLK":
                    fail(f"{gate.name.str()} drives {port.str()} of {cell.type.str()} {cell.name.str()}")
                readers += 1
    for cell in list(module.cells_.values()):
        if not cell.hasPort(ys.IdString("\\CLK")) or bits(cell.getPort(ys.IdString("\\CLK"))) != gated_clock:
            continue
        if cell.type.str() == "$dff":
            cell.type = ys.IdString("$dffe")
            cell.setPort(ys.IdString("\\EN"), enable)
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        else:
            # A register file's port on a gated clock takes the gate's enable
            # on each bit of its own enable.
            port_enable = cell.getPort(ys.IdString("\\EN"))
            repeated = ys.SigSpec()
            for _ in range(port_enable.size()):
                repeated.append(enable)
            cell.setPort(ys.IdString("\\EN"),
                         module.And(ys.IdString("$auto$port_enable$" + cell.name.str()), port_enable, repeated))
        cell.setPort(ys.IdString("\\CLK"), clock)
        converted += 1
    if readers == 0:
        fail(f"{gate.name.str()} clocks no register")
    module.remove(gate)

print(f"proof model: {len(gates)} clock gates, {converted} registers given enables")

# One clock left
clocks = set()
for cell in module.cells_.values():
    if cell.type.str().startswith("$mem") and not cell.getParam(ys.IdString("\\CLK_ENABLE")).as_bool():
        continue
    if cell.hasPort(ys.IdString("\\CLK")):
        clocks.add(bits(cell.getPort(ys.IdString("\\CLK"))))
if clocks != {(("\\clk", 0),)}:
    fail(f"clocks left: {sorted(clocks)}")

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# The queue memories, the ingest, the open rows, the line buffers and the
# egress are cut, so the proof holds for any values they give.
run("cutpoint t:$memrd* w:queue_occupied w:head_position w:write_valid w:write_index"
    " w:open_valid w:open_row w:precharge_valid w:precharge_bank w:line_ready"
    " w:eg_valid w:eg_data w:eg_mask w:eg_cmd")
run("opt_clean")
run("check -assert")

# ----------------------------------------------------------------------------
# AIGER from a start of zeros
# ----------------------------------------------------------------------------

run("prep -top ssu_channel")
run("setundef -init -zero")
run("memory_nordff")
run("async2sync")
run("chformal -assume -early")
run("formalff -setundef -clk2ff -ff2anyinit -hierarchy")
run("chformal -live -fair -cover -remove")
run("setundef -undriven -anyseq")
run("delete */t:$print")
run("formalff -assume")
run("setattr -unset keep")
run("delete -output")
run("opt -full")
run("techmap")
run("opt -fast")
run("memory_map -formal")
run("formalff -clk2ff -ff2anyinit")
run("simplemap")
run("dffunmap")
run("aigmap")
run("opt_clean")
run("stat")

# Every register starts at zero, none at a free value
module = design.top_module()
if any(cell.type.str() == "$anyinit" for cell in module.cells_.values()):
    fail("a register without a start value is left")
run(f"write_aiger -I -B -zinit -map {model_file}.map {model_file}")
