#!/usr/bin/env python3
# ============================================================================
#  fifo_mutants.py    Link FIFO clear handshake mutants against the proof
# ============================================================================

import argparse
import os
import shutil
import signal
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL_FILE = "brecon_link_fifo.sv"
SBY_FILE = "link_fifo_fresh.sby"
TWIN_FILE = "link_fifo_twin.sby"

# Proof tasks in the order they are tried. A mutant that fails a task of
# one group is not run on the later groups.
STAGES = [
    ["aligned", "offset"],
    ["glitch", "single"],
]

# Equivalence tasks, run for a mutant that no proof task caught
TWIN_TASKS = ["aligned", "offset", "glitch"]

# Name, change, text of the design, text of the mutant
MUTANTS = [
    (
        "request_without_ack",
        "clear_request falls when the overlap ends, without waiting for clear_ack",
        "        end else if (clear_ack_wr) begin\n            clear_request <= 1'b0;",
        "        end else begin\n            clear_request <= 1'b0;",
    ),
    (
        "clear_on_request",
        "write pointer cleared from the first cycle of clear_request",
        "    assign wr_clear = clear_request && clear_request_held;",
        "    assign wr_clear = clear_request;",
    ),
    (
        "clear_on_held",
        "write pointer cleared while clear_request_held alone is high",
        "    assign wr_clear = clear_request && clear_request_held;",
        "    assign wr_clear = clear_request_held;",
    ),
    (
        "ack_before_zero",
        "clear_ack raised without waiting for rd_gray == 0",
        "        clear_ack <= clear_request_rd && (rd_gray == 3'd0);",
        "        clear_ack <= clear_request_rd;",
    ),
    (
        "read_open_on_request",
        "rd_block without clear_request_rd",
        "    assign rd_block    = !rd_bx_released || !rd_core_released || clear_request_rd || clear_ack;",
        "    assign rd_block    = !rd_bx_released || !rd_core_released || clear_ack;",
    ),
    (
        "read_open_on_ack",
        "rd_block without clear_ack",
        "    assign rd_block    = !rd_bx_released || !rd_core_released || clear_request_rd || clear_ack;",
        "    assign rd_block    = !rd_bx_released || !rd_core_released || clear_request_rd;",
    ),
    (
        "read_open_in_handshake",
        "rd_block without clear_request_rd and clear_ack",
        "    assign rd_block    = !rd_bx_released || !rd_core_released || clear_request_rd || clear_ack;",
        "    assign rd_block    = !rd_bx_released || !rd_core_released;",
    ),
    (
        "write_open_in_handshake",
        "wr_block without clear_pending",
        "    assign wr_block      = !wr_bx_released || !wr_core_released || clear_pending;",
        "    assign wr_block      = !wr_bx_released || !wr_core_released;",
    ),
    (
        "pending_without_ack",
        "clear_pending without clear_ack_wr",
        "    assign clear_pending = clear_request || clear_request_held || clear_ack_wr;",
        "    assign clear_pending = clear_request || clear_request_held;",
    ),
    (
        "pending_without_held",
        "clear_pending without clear_request_held",
        "    assign clear_pending = clear_request || clear_request_held || clear_ack_wr;",
        "    assign clear_pending = clear_request || clear_ack_wr;",
    ),
    (
        "read_clear_own_view",
        "rd_clear on the read half's own view of both resets, as in release 1.0",
        "    assign rd_clear    = clear_request_rd;",
        "    assign rd_clear    = !rd_bx_released && !rd_core_released;",
    ),
    (
        "ack_over_request",
        "clear_ack_wr takes priority over wr_both, so the request drops inside a long overlap",
        "        if (wr_both) begin\n            clear_request <= 1'b1;\n        end else if (clear_ack_wr) begin\n            clear_request <= 1'b0;\n        end",
        "        if (clear_ack_wr) begin\n            clear_request <= 1'b0;\n        end else if (wr_both) begin\n            clear_request <= 1'b1;\n        end",
    ),
    (
        "toggle_clear_on_both",
        "event_toggle cleared on wr_both instead of wr_clear",
        "        if (wr_clear) begin\n            event_toggle <= '0;",
        "        if (wr_both) begin\n            event_toggle <= '0;",
    ),
]

# Changes no logic, to check the equivalence runs
NO_OP = (
    "no_op",
    "comment changed only",
    "    // Counter event toggles",
    "    // Event toggles",
)

# The stimulus drives the design and the mutant side by side from a cleared
# start, and every output must match, rd_data while rd_valid is high.
TWIN_SBY = """\
[tasks]
aligned
offset
glitch

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang cells.sv brecon_sync2.sv brecon_clkgate.sv brecon_link_fifo.sv brecon_link_fifo_twin.sv --top brecon_link_fifo --top brecon_link_fifo_twin
aligned: read_verilog -sv -formal -DTWIN -DBX_PHASE=2 link_fifo_fresh.sv
offset: read_verilog -sv -formal -DTWIN -DBX_PHASE=1 link_fifo_fresh.sv
glitch: read_verilog -sv -formal -DTWIN -DRESET_GLITCH -DBX_PHASE=2 link_fifo_fresh.sv
hierarchy -top link_fifo_fresh
prep -top link_fifo_fresh
setundef -zero -init brecon_link_fifo brecon_link_fifo_twin

[files]
cells.sv
../rtl/brecon_sync2.sv
../rtl/brecon_clkgate.sv
brecon_link_fifo.sv
brecon_link_fifo_twin.sv
link_fifo_fresh.sv
"""


# ============================================================================
#  Runs
# ============================================================================

def make_copy(work, name, original, before, after):
    if original.count(before) != 1:
        raise SystemExit(f"{name}: the design text to change is not found exactly once")

    copy = os.path.join(work, name)
    shutil.copytree(os.path.join(ROOT, "formal"), os.path.join(copy, "formal"))
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    mutant = original.replace(before, after)
    with open(os.path.join(copy, "rtl", RTL_FILE), "w") as handle:
        handle.write(mutant)

    # Files of the equivalence run
    with open(os.path.join(copy, "formal", RTL_FILE), "w") as handle:
        handle.write(original)
    with open(os.path.join(copy, "formal", "brecon_link_fifo_twin.sv"), "w") as handle:
        handle.write(mutant.replace("module brecon_link_fifo (", "module brecon_link_fifo_twin ("))
    with open(os.path.join(copy, "formal", TWIN_FILE), "w") as handle:
        handle.write(TWIN_SBY)
    return copy


def run_task(copy, out, name, sby_file, task, timeout):
    # A folder a run, as runs that share a prefix share a status database
    stem = os.path.splitext(sby_file)[0]
    prefix = os.path.join(out, name, f"{stem}_{task}", stem)
    os.makedirs(os.path.dirname(prefix), exist_ok=True)
    start = time.monotonic()
    with open(f"{prefix}_{task}.log", "w") as log:
        process = subprocess.Popen(
            ["sby", "-f", "--prefix", prefix, sby_file, task],
            cwd=os.path.join(copy, "formal"),
            stdout=log,
            stderr=subprocess.STDOUT,
            start_new_session=True,
        )
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", time.monotonic() - start

    status = "ERROR"
    status_file = f"{prefix}_{task}/status"
    if os.path.exists(status_file):
        with open(status_file) as handle:
            words = handle.read().split()
        if words:
            status = words[0]
    return status, time.monotonic() - start


def run_group(pool, args, copies, names, sby_file, tasks, results, kind):
    runs = {}
    for name in names:
        for task in tasks:
            runs[(name, task)] = pool.submit(
                run_task, copies[name], args.out, name, sby_file, task, args.timeout)
    for (name, task), future in runs.items():
        status, seconds = future.result()
        results[name][(kind, task)] = (status, seconds)
        print(f"  {name:24s} {kind:5s} {task:8s} {status:8s} {seconds:7.0f} s", flush=True)


def verdict(results):
    def listed(kind, wanted):
        return [task for (run_kind, task), (status, _) in results.items()
                if run_kind == kind and status in wanted]

    def times(kind):
        return ", ".join(f"{task} {status} {seconds:.0f} s"
                         for (run_kind, task), (status, seconds) in results.items()
                         if run_kind == kind)

    caught = listed("proof", {"FAIL"})
    if caught:
        return True, "caught by " + ", ".join(caught) + f" ({times('proof')})"

    twin = f"; twin {times('twin')}" if listed("twin", {"PASS", "FAIL", "TIMEOUT", "ERROR"}) else ""
    if listed("proof", {"TIMEOUT", "ERROR", "UNKNOWN"}):
        return False, f"undecided ({times('proof')}{twin})"
    if not twin:
        return False, f"survived ({times('proof')})"
    differ = listed("twin", {"FAIL"})
    if differ:
        return False, "survived, ports differ in twin " + ", ".join(differ) + f" ({times('proof')}{twin})"
    if listed("twin", {"TIMEOUT", "ERROR", "UNKNOWN"}):
        return False, f"survived, equivalence undecided ({times('proof')}{twin})"
    return True, f"equivalent, ports match in twin {', '.join(TWIN_TASKS)} ({times('proof')}{twin})"


# ============================================================================
#  Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Run link FIFO mutants against the proof")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal", "mutants"))
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--only", nargs="*", help="mutant names to run")
    parser.add_argument("--no-op", action="store_true", help="add a mutant that changes no logic")
    parser.add_argument("--no-twin", action="store_true", help="skip the equivalence runs")
    args = parser.parse_args()

    mutants = list(MUTANTS)
    if args.no_op:
        mutants.append(NO_OP)
    if args.only:
        unknown = set(args.only) - {mutant[0] for mutant in mutants}
        if unknown:
            raise SystemExit(f"unknown mutants: {' '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant[0] in args.only]

    with open(os.path.join(ROOT, "rtl", RTL_FILE)) as handle:
        original = handle.read()

    os.makedirs(args.out, exist_ok=True)
    work = tempfile.mkdtemp(prefix="fifo_mutants_")
    copies = {}
    for name, _, before, after in mutants:
        copies[name] = make_copy(work, name, original, before, after)

    # Proof tasks, then equivalence for every mutant that none of them caught
    results = {name: {} for name, _, _, _ in mutants}
    pending = list(copies)
    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for stage in STAGES:
                run_group(pool, args, copies, pending, SBY_FILE, stage, results, "proof")
                pending = [name for name in pending
                           if not any(status == "FAIL" for status, _ in results[name].values())]
            if not args.no_twin:
                run_group(pool, args, copies, pending, TWIN_FILE, TWIN_TASKS, results, "twin")
    finally:
        shutil.rmtree(work, ignore_errors=True)

    # One line a mutant
    bad = 0
    print()
    for name, change, _, _ in mutants:
        good, text = verdict(results[name])
        bad += not good
        print(f"{name:24s} {change}: {text}")

    print()
    print(f"{len(mutants) - bad} caught or equivalent, {bad} survived or undecided")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
