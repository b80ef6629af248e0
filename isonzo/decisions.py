"""Structured lines of a round's decisions log, and the reader of the whole log."""

from __future__ import annotations

import json
import re

# A structured line is its tag, one space and a JSON object on one line.
TAGS = ("views", "hold-plan", "detour", "retry", "undo", "critical-tree", "trial")

# the plain lines that the coordinator writes beside the structured ones
_FIX = re.compile(r"^(?P<kind>electrical|clock|hold|setup) (?P<target>\S+) (?P<note>.*)\((?P<added>\d+) added, "
                  r"(?P<resized>\d+) resized, (?P<area>-?[\d.]+) um2\) (?P<verdict>kept|undone: (?P<problems>.*))$")
_COMPANION = re.compile(r"^  with hold cells for (?P<target>\S+) \((?P<added>\d+) added\)$")
_DRIFT = re.compile(r"^  state after the undo holds \d+ electrical violations that the state before did not: .*$")
_DISTURBED = re.compile(r"^hold pass: \d+ disturbed endpoints at their lowest slack: .*$")

# problems as the acceptance rule words them
_PROBLEMS = [
    ("hold", re.compile(r"^hold: (?P<view>\S+) (?P<pin>\S+) at (?P<value>-?[\d.]+) ns$")),
    ("setup", re.compile(r"^setup: (?P<view>\S+) (?P<what>WNS|TNS) (?P<before>-?[\d.]+) to (?P<value>-?[\d.]+)$")),
    ("setup", re.compile(r"^setup: slow TNS cost (?P<value>-?[\d.]+) ns over the allowance of [\d.]+ ns"
                         r"(?: \((?P<losses>[^)]*)\))?$")),
    ("electrical", re.compile(r"^electrical: (?P<view>\S+) new (?P<what>\S+) at (?P<pin>\S+)$")),
    ("guard", re.compile(r"^guard: (?P<view>\S+) (?P<what>\S+) at (?P<pin>\S+) .*$")),
    ("progress", re.compile(r"^progress: .*$")),
    ("refused", re.compile(r"^refused: .*$")),
    ("companion", re.compile(r"^hold cells for the opened misses: .*$")),
]


class LogError(ValueError):
    pass


def line(tag: str, record: dict) -> str:
    if tag not in TAGS:
        raise ValueError(f"unknown decisions tag {tag}")
    return f"{tag} {json.dumps(record, separators=(', ', ': '))}\n"


# the buffer-tree step's lines (treefix.py)
_TREE = re.compile(r"tree (?P<root>\S+) \((?P<leaves>\d+) leaves, (?P<stock>\d+) stock cells\): (?P<text>.*)$")


def views_record(views) -> dict:
    def name(item):
        return getattr(item, "name", None)
    return {view.name: {"mode": name(getattr(view, "mode", None)), "corner": name(view.corner),
                        "role": getattr(view.corner, "role", None)} for view in views}


def problem(text: str) -> list[dict]:
    """The problem as records {kind, view, pin, text}. A slow-TNS allowance problem names every slow view that
    lost TNS, so it gives one record per view."""
    for kind, pattern in _PROBLEMS:
        match = pattern.match(text)
        if match is None:
            continue
        fields = match.groupdict()
        if fields.get("losses"):
            records = []
            for part in fields["losses"].split(", "):
                view, loss = part.rsplit(" ", 1)
                records.append({"kind": kind, "view": view, "pin": None, "text": text, "loss": float(loss)})
            return records
        return [{"kind": kind, "view": fields.get("view"), "pin": fields.get("pin"), "text": text}]
    return [{"kind": "other", "view": None, "pin": None, "text": text}]


def trial_record(purpose: str, fixes, companions, ok: bool, problems: list[str], opened: list[str]) -> dict:
    return {
        "purpose": purpose,
        "verdict": "kept" if ok else "undone",
        "fixes": [{"kind": fix.kind, "target": fix.target, "note": fix.note, "endpoints": list(fix.endpoints)}
                  for fix in fixes],
        "companions": [{"target": fix.target, "endpoints": list(fix.endpoints), "master": fix.note,
                        "added": fix.added} for fix in companions],
        "opened": [record for text in opened for record in problem(text)],
        "refusals": [] if ok else [record for text in problems for record in problem(text)],
    }


def parse(text: str) -> tuple[str, dict]:
    """One line of a decisions log as (tag, fields). Plain lines come back under the tags fix, companion,
    drift, disturbed and tree. Any other line raises LogError."""
    head, _, rest = text.partition(" ")
    if head in TAGS:
        try:
            record = json.loads(rest)
        except json.JSONDecodeError as error:
            raise LogError(f"{head} line without a JSON object: {error}") from None
        if not isinstance(record, dict):
            raise LogError(f"{head} line holds no JSON object")
        return head, record
    match = _FIX.match(text)
    if match:
        fields = match.groupdict()
        problems = fields["problems"].split("; ") if fields["problems"] else []
        return "fix", {"kind": fields["kind"], "target": fields["target"], "note": fields["note"].strip(),
                       "added": int(fields["added"]), "verdict": "kept" if fields["verdict"] == "kept" else "undone",
                       "refusals": [record for item in problems for record in problem(item)]}
    for tag, pattern in (("companion", _COMPANION), ("drift", _DRIFT), ("disturbed", _DISTURBED), ("tree", _TREE)):
        match = pattern.match(text)
        if match:
            return tag, match.groupdict()
    raise LogError("unknown line")


def read(path) -> list[tuple[int, str, dict]]:
    """Every line of a decisions log as (line number, tag, fields)."""
    entries = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            text = text.rstrip("\n")
            if not text:
                continue
            try:
                tag, fields = parse(text)
            except LogError as error:
                raise LogError(f"{path}:{number}: {error}: {text[:200]}") from None
            entries.append((number, tag, fields))
    return entries
