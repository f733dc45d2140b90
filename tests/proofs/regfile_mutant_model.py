# ============================================================================
# regfile_mutant_model.py : AIGER miter of a register file mutant
# ============================================================================
#
# Run as: PROOF_SOURCES=DIR PROOF_MODEL=FILE.aig yosys -y tests/proofs/regfile_mutant_model.py
# The kit gate stays its simulation model, a latch, and clk becomes a plain
# input sampled by one formal clock, so inputs and clk may change at any step
# and the gates' latches are part of the proof.

import os
import sys

from pyosys import libyosys as ys

source_dir = os.environ["PROOF_SOURCES"]
model_file = os.environ["PROOF_MODEL"]
original = "ssu_regfile_128x64"
mutant = "ssu_regfile_128x64_mutant"
miter = "regfile_mutant_miter"
miter_inputs = {"\\in_clk", "\\in_read_enable", "\\in_read_addr", "\\in_write_enable",
                "\\in_write_addr", "\\in_write_data", "\\in_write_mask"}

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def fail(message):
    print(f"FAIL proof model: {message}")
    sys.exit(1)


def cells_of(module, prefix):
    return [cell for cell in module.cells_.values() if cell.type.str().startswith(prefix)]


def undefined_positions(signal):
    return [index for index, bit in enumerate(signal.bits()) if not bit.wire and bit.data == ys.State.Sx]


def replace_bits(signal, positions, value):
    bits = list(signal.bits())
    for position, bit in zip(positions, value.bits()):
        bits[position] = bit
    replaced = ys.SigSpec()
    for bit in bits:
        replaced.append(bit)
    return replaced

# ----------------------------------------------------------------------------
# Both wrappers
# ----------------------------------------------------------------------------

sources = open(os.path.join(source_dir, "sources.txt")).read().split()
run(f"read_slang --threads 1 --top {original} --top {mutant} "
    + " ".join(os.path.join(source_dir, source) for source in sources))
run("proc")

modules = {}
for module_name in (original, mutant):
    module = design.module(ys.IdString("\\" + module_name))
    if module is None:
        fail(f"{module_name} not elaborated")
    modules[module_name] = module

    if len(cells_of(module, "$dlatch")) != 2:
        fail(f"{module_name} has {len(cells_of(module, '$dlatch'))} latches, not the two of its gates")
    if cells_of(module, "\\"):
        fail(f"{module_name} has cells without a model")

    # The macro model's collision assertion goes, as in the mutant runs
    run(f"chformal -remove {module_name}/t:$check")

    # Func mode
    test_enable = module.wire(ys.IdString("\\clock_test_enable"))
    if test_enable is None or not test_enable.port_input:
        fail(f"{module_name} has no clock_test_enable input")
    test_enable.port_input = False
    module.connect(ys.SigSpec(test_enable), ys.SigSpec(ys.Const(0, 1)))
    module.fixup_ports()

# ----------------------------------------------------------------------------
# Undefined values
# ----------------------------------------------------------------------------

# The macro model reads X for a word written in the same cycle. An X found
# once in each wrapper at the same place in the sources becomes one input of
# both, so the two read the same value for it in the same step. Any other X
# is a free value of its own.
places = {}
for module_name, module in modules.items():
    for cell in module.cells_.values():
        if cell.type.str().startswith("$mem"):
            continue
        for port, signal in cell.connections().items():
            positions = undefined_positions(signal) if cell.input(port) else []
            if positions:
                source = cell.get_string_attribute(ys.IdString("\\src"))
                place = (source, cell.type.str(), port.str(), len(positions))
                places.setdefault(place, {}).setdefault(module_name, []).append((cell, port, positions))

shared = 0
free = 0
for index, (place, found) in enumerate(sorted(places.items())):
    pair = place[0] != "" and all(len(found.get(module_name, [])) == 1 for module_name in modules)
    if pair:
        miter_inputs.add(f"\\in_undefined_{index}")
        shared += 1
    for module_name, uses in found.items():
        module = modules[module_name]
        for cell, port, positions in uses:
            if pair:
                wire = module.addWire(ys.IdString(f"\\undefined_{index}"), len(positions))
                wire.port_input = True
                value = ys.SigSpec(wire)
            else:
                value = module.Anyseq(ys.IdString(f"$undefined${index}${free}"), len(positions))
                free += 1
            cell.setPort(port, replace_bits(cell.getPort(port), positions, value))
for module in modules.values():
    module.fixup_ports()
print(f"proof model: {shared} undefined values shared by both wrappers, {free} free")

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

run(f"miter -equiv -flatten -make_assert {original} {mutant} {miter}")
run(f"hierarchy -top {miter}")
module = design.top_module()
inputs = {wire.name.str() for wire in module.wires_.values() if wire.port_input}
if inputs != miter_inputs:
    fail(f"miter inputs {sorted(inputs)}, expected {sorted(miter_inputs)}")
if len(cells_of(module, "$assert")) != 1:
    fail("the miter has no assertion")
if len(cells_of(module, "$dlatch")) != 4:
    fail("the gate latches did not reach the miter")

# ----------------------------------------------------------------------------
# AIGER from a start of zeros
# ----------------------------------------------------------------------------

# Memories go through clk2fflogic before they are mapped, which samples
# their write ports only and keeps the model at about one register a bit.
run("memory_nordff")
run("clk2fflogic")
run("memory_map -formal")
run("setundef -init -zero")
run("setundef -undriven -anyseq")
run("opt -fast -keepdc")
run("techmap")
run("opt -fast -keepdc")
run("dffunmap")
run("aigmap")
run("opt_clean")
run("stat")

module = design.top_module()
left = {cell.type.str() for cell in module.cells_.values()} \
    - {"$_AND_", "$_NOT_", "$_FF_", "$assert", "$anyseq", "$scopeinfo"}
if left:
    fail("cells left in the model: " + ", ".join(sorted(left)))
if len(cells_of(module, "$assert")) != 1:
    fail("the assertion on read_data did not reach the model")

# Every register starts at zero but clk2fflogic's clock samples, which start
# high so that the first step shows no clock edge
registers = cells_of(module, "$_FF_")
clock_samples = 0
for cell in registers:
    bit = cell.getPort(ys.IdString("\\Q")).bits()[0]
    init = bit.wire.attributes[ys.IdString("\\init")].as_string() \
        if bit.wire and bit.wire.has_attribute(ys.IdString("\\init")) else ""
    init = init[::-1][bit.offset:bit.offset + 1]
    clock_sample = bit.wire is not None and "clk2fflogic" in bit.wire.name.str() \
        and any(mark in bit.wire.name.str() for mark in ("sample_control_edge", "past_clk"))
    if init != ("1" if clock_sample else "0"):
        fail(f"register {cell.name.str()} starts at {init or 'x'}")
    clock_samples += clock_sample
print(f"proof model: {len(registers)} registers, {clock_samples} of them clock samples")

# Aliases of the inputs go, or write_aiger calls them undriven
run("opt_clean -purge")
run(f"write_aiger -zinit -map {model_file}.map {model_file}")
