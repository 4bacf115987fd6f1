#!/usr/bin/env python3
"""Print a rumur counterexample: the rules fired, and for the pipeline model the
stages, buffers and queues after every clock edge."""

import re
import sys


def op_text(state, prefix):
    if state.get(prefix + ".valid") != "true":
        return "-"
    get = lambda field: state.get(f"{prefix}.op.{field}", "?")
    kind = get("kind")
    line = get("line")
    if kind == "OP_UPDATE":
        text = f"{get('update')} c{get('core')[-1]} L{line}"
    elif kind == "OP_PROBE":
        text = f"{get('probe')} L{line} id{get('id')[-1]}"
    else:
        text = f"CMP e{get('entry')} L{line}"
    if get("replay") == "true":
        text += " (replay)"
    if state.get(prefix + ".skipped") == "true":
        text += " (skip)"
    if state.get(prefix + ".pending") == "true":
        text += " (wait)"
    return text


def word_text(state, prefix):
    if state.get(prefix + ".valid") != "true":
        return "inv"
    mask = "".join(
        str(c) for c in range(2) if state.get(f"{prefix}.mask[core_t_{c}]") == "true"
    )
    return f"L{state.get(prefix + '.tag')}:{state.get(prefix + '.state', '?')[0]}:{mask or '-'}"


def summary(state):
    fields = [
        "S1 " + op_text(state, "stage1"),
        "S2 " + op_text(state, "stage2"),
        "S3 " + op_text(state, "stage3"),
    ]
    for way in range(2):
        if state.get(f"buffer[{way}][0].valid") == "true":
            fields.append(f"buf{way} set{state.get(f'buffer[{way}][0].set')}")
        if state.get(f"drained[{way}][0].valid") == "true":
            fields.append(f"drain{way} set{state.get(f'drained[{way}][0].set')}")
    replay = [
        op_text(state, f"replay[{slot}]").replace(" (replay)", "")
        for slot in range(2)
        if state.get(f"replay[{slot}].valid") == "true"
    ]
    if replay:
        fields.append("RQ[" + ", ".join(replay) + "]")
    table = [
        f"e{e}:{state.get(f'table[{e}].kind')} L{state.get(f'table[{e}].line')}"
        for e in range(2)
        if state.get(f"table[{e}].valid") == "true"
    ]
    if table:
        fields.append("PTT[" + ", ".join(table) + "]")
    return " | ".join(fields)


def main():
    text = open(sys.argv[1]).read()
    start = text.find("error trace for the error")
    if start < 0:
        sys.exit("no counterexample in " + sys.argv[1])
    lines = text[start:].splitlines()
    error = next(line.strip() for line in lines[1:] if line.strip())
    print(error)

    steps = []
    for line in lines:
        if line.startswith("End of the error trace"):
            break
        if line.startswith("Startstate") or line.startswith("Rule"):
            steps.append((line.replace(" fired.", ""), {}))
            continue
        match = re.match(r"^(\S[^:]*):(.*)$", line)
        if match and steps:
            steps[-1][1][match.group(1)] = match.group(2)

    pipeline = any(key.startswith("stage1.") for _, diff in steps for key in diff)
    state = {}
    edge = 0
    failing = "Assertion failed" in error or "invariant" in error
    for index, (rule, diff) in enumerate(steps):
        state.update(diff)
        last = index == len(steps) - 1
        if rule.startswith("Startstate"):
            print("  start: directory " + rule.rsplit(" ", 1)[1] if "seed" in rule else "  start")
            continue
        name = rule.split('"')[1]
        detail = rule.split('"', 2)[2].strip(", ")
        detail = re.sub(r"core_t_(\d)", r"core \1", detail)
        detail = re.sub(r"id_t_(\d)", r"id \1", detail)
        detail = re.sub(r"line_t_(\d)", r"line \1", detail)
        detail = detail.replace("()", "").strip()
        if name == "clock":
            edge += 1
            note = "" if detail == "choice: 0" else " victim " + detail.replace("choice: ", "way ")
            if last and failing:
                print(f"  edge {edge}:{note} fails")
            elif pipeline:
                print(f"  edge {edge}:{note} " + summary(state))
            else:
                print(f"  edge {edge}:{note}")
        else:
            detail = f" ({detail})" if detail else ""
            print(f"    {name}{detail}" + (" fails" if last and failing else ""))

    if "deadlock" in text[max(0, start - 300):start + 300]:
        print("  no rule changes the state any more: deadlock")
    if not pipeline:
        return
    print("  directory: " + ", ".join(
        f"set{s}/way{w} {word_text(state, f'shadow[{w}][{s}]')}"
        for s in range(2) for w in range(2)))


if __name__ == "__main__":
    main()
