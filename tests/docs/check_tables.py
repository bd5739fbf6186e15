#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tables.py : table shapes of the README and documents
# ----------------------------------------------------------------------------
"""Usage: check_tables.py FILE [FILE ...]

Markdown tables must have as many cells in their delimiter row and in every
body row as in the header. reStructuredText files are parsed by docutils,
and any warning or error (a malformed grid or simple table among them)
fails the check."""

import io
import re
import sys


def markdown_cells(line):
    """Cells of one table row; pipes inside code spans or escaped do not split."""
    body = line.strip()
    if body.startswith("|"):
        body = body[1:]
    if body.endswith("|") and not body.endswith("\\|"):
        body = body[:-1]
    cells, current, in_code = [], "", False
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\" and index + 1 < len(body):
            current += body[index:index + 2]
            index += 2
            continue
        if char == "`":
            in_code = not in_code
        if char == "|" and not in_code:
            cells.append(current)
            current = ""
        else:
            current += char
        index += 1
    cells.append(current)
    return cells


def check_markdown(path):
    problems, tables = [], 0
    lines = open(path, encoding="utf-8").read().splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].lstrip().startswith("|"):
            index += 1
            continue
        start = index
        while index < len(lines) and lines[index].lstrip().startswith("|"):
            index += 1
        block = lines[start:index]
        if len(block) < 2 or not re.fullmatch(r"\s*\|?(\s*:?-+:?\s*\|)+\s*:?-*:?\s*\|?\s*", block[1]):
            problems.append(f"{path}:{start + 1}: table without a delimiter row")
            continue
        tables += 1
        width = len(markdown_cells(block[0]))
        for offset, row in enumerate(block[1:], start=1):
            count = len(markdown_cells(row))
            if count != width:
                kind = "delimiter row" if offset == 1 else "row"
                problems.append(f"{path}:{start + offset + 1}: {kind} has {count} cells, header {width}")
    return tables, problems


def check_rst(path):
    try:
        from docutils.core import publish_doctree
        from docutils.utils import Reporter
    except ImportError:
        sys.exit("check_tables: docutils is not installed, reStructuredText cannot be checked")
    text = open(path, encoding="utf-8").read()
    messages = io.StringIO()
    tree = publish_doctree(text, source_path=path,
                           settings_overrides={"report_level": Reporter.WARNING_LEVEL,
                                               "halt_level": Reporter.SEVERE_LEVEL + 1,
                                               "warning_stream": messages,
                                               "file_insertion_enabled": False,
                                               "raw_enabled": False})
    from docutils import nodes
    tables = len(list(tree.traverse(nodes.table)))
    problems = [line for line in messages.getvalue().splitlines() if re.search(r"\((WARNING|ERROR|SEVERE)/", line)]
    return tables, problems


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    total, failures = 0, []
    for path in sys.argv[1:]:
        if path.endswith(".md"):
            tables, problems = check_markdown(path)
        elif path.endswith(".rst"):
            tables, problems = check_rst(path)
        else:
            sys.exit(f"check_tables: {path} is neither Markdown nor reStructuredText")
        total += tables
        failures += problems
        print(f"check_tables: {path}: {tables} tables, {len(problems)} problems")
    for problem in failures:
        print(f"check_tables: FAIL: {problem}")
    print(f"check_tables: {total} tables in {len(sys.argv) - 1} files, {len(failures)} problems")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
