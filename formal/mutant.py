#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import tempfile
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "huningue"


@dataclass(frozen=True)
class Mutant:
    path: str
    module: str
    register: str       # below the top, left free at power-up
    old: str
    new: str


# MUTANTS
# Each edit reproduces one mutant of the sign-off draw (default seed) in the source text: the
# reset input of one flip-flop is held inactive, as the draw does by ORing it with 1.
ROW_READY_RESET = Mutant(
    "rtl/act_store.sv", "act_store", "act_store.row_ready",
    """    always_ff @(posedge clk or negedge rst_ni) begin
      if (!rst_ni) begin
        row_ready[r] <= 1'b0;""",
    """    logic ready_reset_n;

    assign ready_reset_n = rst_ni | (r == 5);

    always_ff @(posedge clk or negedge ready_reset_n) begin
      if (!ready_reset_n) begin
        row_ready[r] <= 1'b0;""")

ADVANCE_RESET = Mutant(
    "rtl/advance_ctrl.sv", "advance_ctrl", "advance_ctrl.advance_q",
    """    (* keep *)
    always_ff @(posedge clk or negedge rst_ni) begin
      if (!rst_ni) begin
        advance_q[i] <= 1'b0;""",
    """    logic copy_reset_n;

    assign copy_reset_n = rst_ni | (i == 2);

    (* keep *)
    always_ff @(posedge clk or negedge copy_reset_n) begin
      if (!copy_reset_n) begin
        advance_q[i] <= 1'b0;""")

# Lost resets that do change the ports, for the runs that must fail.
SLOT_RESET = Mutant(
    "rtl/act_store.sv", "act_store", "act_store.slot_used",
    """    always_ff @(posedge clk or negedge rst_ni) begin
      if (!rst_ni) begin
        slot_used[x] <= 1'b0;""",
    """    logic slot_reset_n;

    assign slot_reset_n = rst_ni | (x == 0);

    always_ff @(posedge clk or negedge slot_reset_n) begin
      if (!slot_reset_n) begin
        slot_used[x] <= 1'b0;""")

DRAIN_RESET = Mutant(
    "rtl/advance_ctrl.sv", "advance_ctrl", "advance_ctrl.drain_count",
    """  always_ff @(posedge clk or negedge rst_ni) begin
    if (!rst_ni) begin
      drain_count <= 5'd0;""",
    """  logic drain_reset_n;

  assign drain_reset_n = rst_ni | 1'b1;

  always_ff @(posedge clk or negedge drain_reset_n) begin
    if (!drain_reset_n) begin
      drain_count <= 5'd0;""")

# Wires of the logic that the proofs cut into free values (see the miter).
CUTS = "w:*.pe_cell.product w:*.requant.g_lane*.scaled w:*.pe_cell.sum_next"


@dataclass(frozen=True)
class Proof:
    mutant: Mutant
    lemmas: str = None          # file in formal/, for an unbounded proof by induction
    exclusions: tuple = ()      # registers that the lemmas cover instead of plain equality
    depth: int = 1              # induction length, or the bound of a run that must fail
    cuts: str = CUTS


# PROOFS
# A proof with lemmas runs k-induction. The others are bounded runs on a mutant that does change
# the ports, and they must fail.
PROOFS = {
    "row_ready": Proof(ROW_READY_RESET, "row_ready.svh", ("act_store.row_ready",)),
    # Column 2 keeps its adders, because its lemma adds the product into the sum.
    "advance_q": Proof(ADVANCE_RESET, "advance_q.svh", (
        "advance_ctrl.advance_q",
        *(f"pe_array.g_row[{r}].g_col[2].pe_cell.{name}" for r in range(6)
          for name in ("weight_q", "index_q", "product_q", "sum_q")),
        *(f"pe_array.g_row[{r}].g_col[{c}].pe_cell.act_q" for r in range(6) for c in range(2, 8)),
    ), cuts=CUTS + " w:*.g_col?2?.pe_cell.sum_next %d"),
    "row_ready_negative": Proof(SLOT_RESET, depth=45),
    "advance_q_negative": Proof(DRAIN_RESET, depth=45),
}


# DESIGN FILES
def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return design["files"]


def rename_module(text, old, new):
    declaration = f"module {old} "
    assert text.count(declaration) == 1, f"module {old} is not declared once"
    return text.replace(declaration, f"module {new} ")


def write_mutant(mutant, directory):
    text = (ROOT / mutant.path).read_text()
    assert text.count(mutant.old) == 1, f"{mutant.path}: the mutated text is not found exactly once"
    text = rename_module(text.replace(mutant.old, mutant.new), mutant.module, f"{mutant.module}_mutant")
    (directory / f"{mutant.module}_mutant.sv").write_text(text)

    top = (ROOT / f"rtl/{TOP}.sv").read_text()
    instance = f"  {mutant.module} "
    assert top.count(instance) == 1, f"{TOP} does not instantiate {mutant.module} once"
    top = rename_module(top.replace(instance, f"  {mutant.module}_mutant "), TOP, f"{TOP}_mutant")
    (directory / f"{TOP}_mutant.sv").write_text(top)


# REGISTERS
def registers():
    """Hierarchical names of every register and memory word of the design, below the top."""
    with tempfile.TemporaryDirectory() as scratch:
        netlist = Path(scratch) / "design.json"
        sources = " ".join(["formal/models.sv", *design_files()])
        script = f"read_slang --top {TOP} {sources}; proc; flatten; write_json {netlist}"
        subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, check=True)
        module = json.loads(netlist.read_text())["modules"][TOP]

    owner = {}
    for name, net in module["netnames"].items():
        if not net["hide_name"]:
            for bit in net["bits"]:
                owner.setdefault(bit, set()).add(name)

    names = set()
    for cell_name, cell in module["cells"].items():
        if "ff" not in cell["type"]:
            continue
        bits = cell["connections"]["Q"]
        shared = set.intersection(*(owner.get(bit, set()) for bit in bits))
        driven = re.sub(r"\[[0-9:]+\]$", "", cell_name.removeprefix("$driver$"))
        assert driven in shared, f"no name for the register of {cell_name}"
        names.add(driven)
    for name, memory in module.get("memories", {}).items():
        first = memory["start_offset"]
        names.update(f"{name}[{index}]" for index in range(first, first + memory["size"]))
    assert names, "no registers found"
    return sorted(names)


def excluded(name, exclusions):
    return any(name == pattern or name.startswith(pattern + "[") for pattern in exclusions)


def write_lists(names, proof, directory):
    # A reference reads an asynchronously reset register through its reset, so a power-up
    # equality on the mutated register would force the mutant's stored value to the reset value.
    assert proof.mutant.register in names, f"{proof.mutant.register} is not a register"
    exclusions = proof.exclusions
    power_up = [f"    assume (original.{name} == mutant.{name});" for name in names if name != proof.mutant.register]
    equal = [f"    assert (original.{name} == mutant.{name});" for name in names if not excluded(name, exclusions)]
    for pattern in exclusions:
        assert any(excluded(name, [pattern]) for name in names), f"exclusion {pattern} matches no register"
    (directory / "power_up.svh").write_text("\n".join(power_up) + "\n")
    (directory / "equal.svh").write_text("\n".join(equal) + "\n")


# SBY JOB
def write_job(proof, directory):
    mutant_files = [directory / f"{proof.mutant.module}_mutant.sv", directory / f"{TOP}_mutant.sv"]
    sources = [ROOT / "formal/miter.sv", ROOT / "formal/models.sv", *(ROOT / name for name in design_files()),
               *mutant_files]
    includes = [directory / "power_up.svh", directory / "equal.svh"]
    # The induction step is one large query, which z3 solves faster from scratch and on a
    # bit-vector state. The bounded runs grow step by step and keep the solver.
    if proof.lemmas:
        includes.append(ROOT / "formal" / proof.lemmas)
        options = f"mode prove\ndepth {proof.depth}"
        engine = "smtbmc --stbv z3 -- --noincr"
        define = "-D LEMMAS "
    else:
        options = f"mode bmc\ndepth {proof.depth}\nexpect fail"
        engine = "smtbmc z3"
        define = ""
    files = [str(path) for path in sources]
    files += [f"{path.name if path.parent == directory else 'lemmas.svh'} {path}" for path in includes]
    job = f"""[options]
{options}
multiclock off

[engines]
{engine}

[script]
read_slang --top miter {define}{" ".join(path.name for path in sources)}
proc
flatten
cutpoint -blackbox
cutpoint {proof.cuts}
memory
opt_clean
formalff -declockgate
async2sync
opt_expr -mux_undef
opt_clean

[files]
{chr(10).join(files)}
"""
    (directory / "proof.sby").write_text(job)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("proofs", nargs="*", default=list(PROOFS))
    arguments = parser.parse_args()

    names = registers()
    for proof in arguments.proofs:
        directory = (arguments.output / proof).resolve()
        directory.mkdir(parents=True, exist_ok=True)
        write_mutant(PROOFS[proof].mutant, directory)
        write_lists(names, PROOFS[proof], directory)
        write_job(PROOFS[proof], directory)
        print(f"{proof}: {PROOFS[proof].mutant.path} mutated, {len(names)} registers")


if __name__ == "__main__":
    main()
