#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
TABLE = re.compile(r"\b((?:rise|fall)_constraint)\s*\(\s*(\w+)\s*\)")


class LibertyError(Exception):
    pass


# GROUPS
def body_span(text, start):
    """Start and end of the body of the group whose opening brace is the first one from start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return opening + 1, index
    raise LibertyError("a group is not closed")


def pin_span(text, pin):
    matches = list(re.finditer(rf'\bpin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text))
    if len(matches) != 1:
        raise LibertyError(f"{len(matches)} pin groups named {pin}")
    return body_span(text, matches[0].start())


def timing_groups(body):
    """Each timing group of a pin body as (start, end, related pin, timing type), end past its brace."""
    groups = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        _, end = body_span(body, match.start())
        text = body[match.start():end + 1]
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', text)
        kind = re.search(r"timing_type\s*:\s*(\w+)", text)
        if not related or not kind:
            raise LibertyError(f"a timing group without related pin or type: {text[:200]!r}")
        groups.append((match.start(), end + 1, related.group(1), kind.group(1)))
    return groups


def templates(text):
    found = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        _, end = body_span(text, match.start())
        found[match.group(1)] = (match.start(), end + 1)
    return found


# SPLICE
def splice(model, reset, pins, source):
    model_templates = templates(model)
    reset_templates = templates(reset)
    needed = {}
    edits = []
    counts = []
    for pin in pins:
        start, end = pin_span(model, pin)
        body = model[start:end]
        old = [group for group in timing_groups(body) if group[3] in CHECKS]
        reset_start, reset_end = pin_span(reset, pin)
        reset_body = reset[reset_start:reset_end]
        new = [group for group in timing_groups(reset_body) if group[3] in CHECKS]
        if not new:
            raise LibertyError(f"{pin} has no setup or recovery arc in the ideal-clock model")
        old_keys = sorted((related, kind) for _, _, related, kind in old)
        new_keys = sorted((related, kind) for _, _, related, kind in new)
        if old_keys != new_keys:
            raise LibertyError(f"{pin}: the model's checks {old_keys} differ from the ideal-clock model's {new_keys}")
        kept = body
        for group_start, group_end, _, _ in reversed(old):
            kept = kept[:group_start] + kept[group_end:]
        groups = []
        for group_start, group_end, _, _ in new:
            text = reset_body[group_start:group_end]
            for _, name in TABLE.findall(text):
                if name not in reset_templates:
                    raise LibertyError(f"{pin}: template {name} is not in the ideal-clock model")
                needed[name] = f"reset_{name}"
            groups.append(TABLE.sub(lambda match: f"{match.group(1)}(reset_{match.group(2)})", text))
        kept = kept.rstrip() + "\n      " + "\n      ".join(groups) + "\n    "
        edits.append((start, end, kept))
        counts.append(f"{pin} {len(new)}")

    clash = set(needed.values()) & set(model_templates)
    if clash:
        raise LibertyError(f"the model already has templates named {sorted(clash)}")
    if not model_templates:
        raise LibertyError("the model has no lu_table_template")
    for start, end, text in sorted(edits, reverse=True):
        model = model[:start] + text + model[end:]

    added = []
    for name, renamed in sorted(needed.items()):
        start, end = reset_templates[name]
        added.append(re.sub(rf"\(\s*{name}\s*\)", f"({renamed})", reset[start:end], count=1))
    last = max(end for _, end in model_templates.values())
    note = (f"  /* Setup and recovery arcs of {', '.join(pins)} taken from {source},\n"
            "     written with ideal clocks, since the writer takes the clock latency off the reset bound. */")
    model = model[:last] + "\n" + note + "\n  " + "\n  ".join(added) + model[last:]
    return model, counts


def main():
    parser = argparse.ArgumentParser(description="Put the reset arcs of the ideal-clock model into a timing model.")
    parser.add_argument("--model", required=True, help="model written with the routed tree")
    parser.add_argument("--reset", required=True, help="model written with ideal clocks")
    parser.add_argument("--pins", required=True, nargs="+", help="reset inputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text, counts = splice(Path(args.model).read_text(), Path(args.reset).read_text(), args.pins,
                              Path(args.reset).name)
    except (OSError, ValueError, LibertyError) as error:
        sys.exit(f"handoff_reset: {error}")
    Path(args.out).write_text(text)
    print(f"handoff_reset: {args.out} with the ideal-clock reset arcs ({', '.join(counts)})")


if __name__ == "__main__":
    main()
