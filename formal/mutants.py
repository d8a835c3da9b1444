#!/usr/bin/env python3
"""Break one rule of a model at a time and check that the model then fails."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "formal" / "mutants"

EMIT_EARLY = "an EMIT issued before an older row operation wrote back"

# model, name, edits (old text, new text), text the error must contain (None: must pass)
# or a tuple of such texts. Both verifier threads search at once, so a mutant that breaks
# two checks may be caught by either.
MUTANTS = [
    ("issue", "no_inflight_compare",
     [("    for age: age_t do\n      if !isundefined(flight[age].kind) & age < COUNTDOWN_LOAD then",
       "    for age: age_t do\n      if false then"),
      ("      if read_after_write(entering, issued) then", "      if false then")],
     ("read sees the wrong version", EMIT_EARLY)),
    ("issue", "no_same_cycle_compare",
     [("      if read_after_write(entering, issued) then", "      if false then")],
     ("read sees the wrong version", EMIT_EARLY)),
    ("issue", "no_emit_order",
     [("  return younger.kind = EMIT & older.kind = EMIT;", "  return false;")],
     "EMIT word out of schedule order"),
    ("issue", "emit_waits_on_own_row_only",
     [("  return writes(older) & (younger.kind = EMIT | reads(younger, older.dst));",
       "  return writes(older) & reads(younger, older.dst);")],
     EMIT_EARLY),
    ("issue", "no_drain_credit",
     [("    return drain_credit + 2 <= DRAIN_WORDS;", "    return true;")],
     "drain buffer overflow"),
    ("issue", "credit_below_two_words",
     [("    return drain_credit + 2 <= DRAIN_WORDS;", "    return drain_credit + 2 <= 1;")],
     "deadlock"),
    ("issue", "no_bank_check",
     [("       & slots_free(window[position]);", ";")],
     "two uses of one bank in one cycle"),
    ("issue", "no_countdown_load",
     [("          load[position] := true;", "          load[position] := false;")],
     ("read sees the wrong version", EMIT_EARLY)),
    ("issue", "no_write_after_read",
     [("       | write_after_read(younger, older)\n", "")],
     "read sees the wrong version"),
    ("issue", "bound_of_five",
     [("  WRITEBACK_BOUND: 7;", "  WRITEBACK_BOUND: 5;")],
     "write-back later than the bound"),
    ("issue", "last_high_write_lost",
     [("          row_high[op.dst] := op.seq;\n",
       "          if op.seq < OPS then\n            row_high[op.dst] := op.seq;\n          end;\n")],
     "every row ends at its sequential version"),
    ("issue", "last_emit_lost",
     [("          if op.kind = EMIT then\n", "          if op.kind = EMIT & op.seq < OPS then\n")],
     "every EMIT leaves exactly once"),
    ("issue", "emit_low_word_only",
     [("          if op.kind = EMIT then\n", "          if op.kind = EMIT & age = 3 then\n")],
     "EMIT"),
    ("messages", "request_drops_with_clamp_command",
     [("  sequencer = DOWN_CLAMP & steps >= DEPTH", "  sequencer = DOWN_CLAMP")],
     "clamps open only while VDDS is on"),
    ("messages", "clamp_wait_one_step_short",
     [("  sequencer = DOWN_CLAMP & steps >= DEPTH", "  sequencer = DOWN_CLAMP & steps >= DEPTH - 1")],
     "clamps open only while VDDS is on"),
    ("messages", "grant_reused",
     [("    grant_used := egress[s].last;", "    grant_used := false;"),
      ("    egress[0] := beat;\n    grant_used := true;", "    egress[0] := beat;")],
     "a beat from a source without the grant"),
    ("messages", "no_busy_at_deal",
     [("      board[chosen].busy := true;\n", "")],
     "a packet for an engine that is not idle"),
    ("messages", "valid_from_engine_status",
     [("          board[e].valid := true;\n          board[e].busy := true;",
       "          board[e].valid := false;\n          board[e].busy := true;"),
      ("      board[e].busy := false;\n",
       "      board[e].busy := false;\n      board[e].valid := !isundefined(board[e].kprime);\n")],
     "a block refused although its schedule was loaded"),
    ("messages", "load_without_idle",
     [("    if forall e: engine_t do in_mask(head.mask, e) -> !board[e].busy end then", "    if true then")],
     "idle"),
    ("messages", "no_outstanding_wait",
     [("  sequencer = STOP & isundefined(sending.last) & engines_idle() & outstanding = 0",
       "  sequencer = STOP & isundefined(sending.last) & engines_idle()")],
     "a beat is left in the spine when the clamps close"),
    ("messages", "no_round_trip",
     [("  sequencer = ROUND & steps = ROUND_TRIP", "  sequencer = ROUND")],
     None),
    ("messages", "mbist_keeps_schedules",
     [("    mbist_seen[e] := false;\n  end;\n  invalidate_schedules();", "    mbist_seen[e] := false;\n  end;")],
     "an engine replayed without the schedule of the block"),
    ("messages", "mbist_without_stop",
     [("  mbist_runs := mbist_runs - 1;\n  sequencer := STOP;\n  target := TO_MBIST;",
       "  mbist_runs := mbist_runs - 1;\n  command.mbist := true;\n  sequencer := MBIST;")],
     "not idle"),
    ("messages", "power_up_keeps_schedules",
     [("  command.clamp := false;\n  invalidate_schedules();", "  command.clamp := false;")],
     "an engine replayed without the schedule of the block"),
    ("messages", "done_at_first_word",
     [("    engine[e].state := SENDING;\n", "    engine[e].state := SENDING;\n    engine[e].done := true;\n"),
      ("    assert !engine[e].done \"a done event that the station still holds\";\n    engine[e].done := true;\n    undefine engine[e].job;",
       "    undefine engine[e].job;")],
     "a packet for an engine that is not idle"),
    ("messages", "load_without_done",
     [("        assert !unit.done \"a done event that the station still holds\";\n        unit.done := true;\n", "")],
     "every accepted packet is answered"),
    ("messages", "reset_leaves_clamps",
     [("    control[s] := command;\n",
       "    if isundefined(control[s].clamp) then\n      control[s] := command;\n    end;\n")],
     "clamps open only while VDDS is on"),
]

DEADLOCK = {"issue": "stuttering", "messages": "off"}


def run(model, name, edits, expect):
    text = (ROOT / "formal" / f"{model}.m").read_text()
    for old, new in edits:
        if text.count(old) != 1:
            return f"edit does not apply: {old.splitlines()[0]!r}"
        text = text.replace(old, new)
    source = BUILD / f"{model}_{name}.m"
    source.write_text(text)
    binary = source.with_suffix("")
    subprocess.run(["rumur", "--threads", "2", "--deadlock-detection", DEADLOCK[model],
                    "--output", str(source.with_suffix(".c")), str(source)], check=True)
    subprocess.run(["gcc", "-std=gnu11", "-O2", "-mcx16", "-o", str(binary),
                    str(source.with_suffix(".c")), "-lpthread"], check=True)
    try:
        result = subprocess.run([str(binary)], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return "time-out"
    log = result.stdout + result.stderr
    source.with_suffix(".log").write_text(log)
    found = re.search(r"error trace for the error:\s*\n\s*(.*)|(liveness property .*violated)|(deadlock)", log)
    message = next((group for group in found.groups() if group), "") if found else ""
    message = re.sub(r"^Assertion failed: \S+: ", "", message.strip())
    states = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", log)
    figures = f"{states.group(1)} states, {states.group(3)} s" if states else "no figures"
    if expect is None:
        ok = result.returncode == 0 and "No error found" in log
        return f"{'ok' if ok else 'FAIL'}: passes as expected ({figures})" if ok else f"FAIL: {message}"
    texts = expect if isinstance(expect, tuple) else (expect,)
    ok = result.returncode != 0 and any(text in message for text in texts)
    return f"{'ok' if ok else 'FAIL'}: {message.strip()} ({figures})"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    failures = 0
    for model, name, edits, expect in MUTANTS:
        verdict = run(model, name, edits, expect)
        failures += not verdict.startswith("ok")
        print(f"{model:9} {name:32} {verdict}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
