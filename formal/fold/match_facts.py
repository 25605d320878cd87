#!/usr/bin/env python3
import json
import re
import sqlite3
import sys

LABEL = re.compile(r"[a-z][a-z0-9_]*$")
COMMANDS = {"set-logic", "set-option", "declare-const", "define-fun", "echo", "push", "pop", "check-sat", "assert"}


# FACTS PROVED BY SBY
def proved_facts(database, tasks):
    errors = []
    facts = []
    connection = sqlite3.connect(f"file:{database}?mode=ro", uri=True)
    for task in tasks:
        row = connection.execute("SELECT id FROM task WHERE name = ? ORDER BY id DESC LIMIT 1", (task,)).fetchone()
        if row is None:
            errors.append(f"task {task} was not run")
            continue
        task_id = row[0]
        status = connection.execute(
            "SELECT status FROM task_status WHERE task = ? ORDER BY id DESC LIMIT 1", (task_id,)).fetchone()
        if status is None or status[0] != "PASS":
            errors.append(f"task {task} did not pass")
        properties = connection.execute(
            "SELECT id, src, name, kind FROM task_property WHERE task = ?", (task_id,)).fetchall()
        if not properties:
            errors.append(f"task {task} has no properties")
        for property_id, source, name, kind in properties:
            label = json.loads(name)[-1].lstrip("\\")
            last = connection.execute(
                "SELECT status FROM task_property_status WHERE task_property = ? ORDER BY id DESC LIMIT 1",
                (property_id,)).fetchone()
            if kind != "ASSERT" or not LABEL.match(label):
                errors.append(f"{source}: {kind} {label} is not a labelled assertion")
            elif last is None or last[0] != "PASS":
                errors.append(f"{source}: {label} was not proved ({last[0] if last else 'no result'})")
            position = re.search(r":(\d+)\.(\d+)", source or "")
            if position is None:
                errors.append(f"{label} has no source position")
                continue
            facts.append(((int(position[1]), int(position[2])), label))
    facts.sort()
    return [label for _, label in facts], errors


# FACTS THE COMPOSITION ASSUMES
def parse(text):
    tokens = re.findall(r'"(?:[^"]|"")*"|\(|\)|[^\s()";]+|;[^\n]*', text)
    stack = [[]]
    for token in tokens:
        if token.startswith(";"):
            continue
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced )")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced (")
    return stack[0]


def assumed_facts(path):
    errors = []
    facts = []
    depth = 0
    recent = []
    try:
        commands = parse(open(path).read())
    except ValueError as problem:
        return [], [f"{path}: {problem}"]
    for command in commands:
        if not isinstance(command, list) or not command or command[0] not in COMMANDS:
            errors.append(f"command not allowed: {render(command)}")
            continue
        if command[0] == "echo":
            continue
        if command[0] == "push":
            depth += 1
        elif command[0] == "pop":
            depth -= 1
        elif command[0] == "assert":
            term = command[1] if len(command) == 2 else None
            named = isinstance(term, list) and len(term) == 4 and term[0] == "!" and term[2] == ":named"
            negated = isinstance(term, list) and len(term) == 2 and term[0] == "not" and isinstance(term[1], str)
            if depth == 0 and named:
                facts.append(term[3])
            elif depth == 0 and isinstance(term, str):
                # A kept claim must be the one refuted just before it.
                if recent[-4:] != [["push", "1"], ["assert", ["not", term]], ["check-sat"], ["pop", "1"]]:
                    errors.append(f"claim {term} is kept without being proved just before")
            elif not (depth > 0 and negated):
                errors.append(f"assertion without a fact label: {render(command)}")
        recent.append(command)
    duplicates = sorted({label for label in facts if facts.count(label) > 1})
    errors += [f"fact {label} is assumed more than once" for label in duplicates]
    return facts, errors


def render(term):
    text = term if isinstance(term, str) else "(" + " ".join(render(part) for part in term) + ")"
    return text if len(text) < 100 else text[:97] + "..."


# COMPARISON
def main():
    if len(sys.argv) < 4:
        print("usage: match_facts.py STATUS_DB COMPOSITION TASK...", file=sys.stderr)
        return 2
    try:
        proved, errors = proved_facts(sys.argv[1], sys.argv[3:])
    except sqlite3.Error as problem:
        proved, errors = [], [f"{sys.argv[1]}: {problem}"]
    assumed, parse_errors = assumed_facts(sys.argv[2])
    errors += parse_errors

    errors += [f"assumed but not proved: {label}" for label in assumed if label not in proved]
    errors += [f"proved but not assumed: {label}" for label in proved if label not in assumed]
    if set(proved) == set(assumed) and proved != assumed:
        position = next(index for index, pair in enumerate(zip(proved, assumed)) if pair[0] != pair[1])
        errors.append(f"order differs at fact {position + 1}: SBY proved {proved[position]}, "
                      f"the composition assumes {assumed[position]}")

    for error in errors:
        print(f"match_facts: {error}")
    if errors:
        return 1
    print(f"match_facts: {len(proved)} facts, same labels in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
