#!/usr/bin/env python3
"""Verdict of the project's own sign-off checks against the open rows of the pending list.

    own_pending.py PENDING CHECK_BASE...

Each CHECK_BASE names one own check run by make (build/checks/own/flat-timing): CHECK_BASE.log holds its output and
CHECK_BASE.rc its exit status. The check's name is the base's file name. Every line of the form 'WORDS FAIL ITEM: text'
(or 'WORDS FAIL ITEM' without text) is a failed item, keyed own:CHECK:ITEM with the item's spaces written as '/':
'FLAT TIMING FAIL setup func SS: worst slack ...' from flat-timing is own:flat-timing:setup/func/SS. A line
'WORDS FAIL: text' names no item: it sums up the named ones, and fails the verdict when the check named none.

A failed item is open when a row of PENDING has its key (ITEM may hold * and ?). The verdict is
  OWN CHECKS FAIL (exit 1)  a failed item without a row, a check without its log or status, a check that exited
                            non-zero without a FAIL line, a row under which nothing failed, or a row for a check
                            that was not run;
  OWN CHECKS OPEN (exit 0)  every failed item has a row;
  OWN CHECKS PASS (exit 0)  no item failed and no own row stands.
Rows of PENDING whose key does not begin with 'own:' belong to signoff and are not read here.
"""
import fnmatch
import os
import re
import sys

FAIL_LINE = re.compile(r'^[A-Z][A-Z ]*[A-Z] FAIL(?: (\S[^:]*?))?(?::.*)?$')


def read_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            parts = text.split(None, 1)
            key = parts[0]
            if not key.startswith('own:'):
                continue
            fields = key.split(':')
            if len(fields) != 3 or not fields[1] or not fields[2]:
                raise SystemExit(f'OWN CHECKS FAIL: {path} line {number}: key {key} is not own:CHECK:ITEM')
            if len(parts) < 2:
                raise SystemExit(f'OWN CHECKS FAIL: {path} line {number}: row {key} gives no reason')
            rows.append((fields[1], fields[2], parts[1], key))
    return rows


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2].strip())
        return 2
    pending, bases = argv[1], argv[2:]
    rows = read_rows(pending)
    problems = []
    failed = []
    checks = []
    for base in bases:
        check = os.path.basename(base)
        checks.append(check)
        try:
            with open(base + '.log') as handle:
                lines = handle.read().splitlines()
            with open(base + '.rc') as handle:
                status = int(handle.read().strip())
        except (OSError, ValueError) as error:
            problems.append(f'{check}: no log or exit status ({error})')
            continue
        items = []
        for line in lines:
            match = FAIL_LINE.match(line)
            if match and match.group(1) is None:
                # 'TARGETS FAIL: 2 of 9 missed' sums up items; 'FLAT TIMING FAIL: unknown option' names none
                items.append((None, line))
            elif match:
                items.append((match.group(1).strip().replace(' ', '/'), line))
        if status != 0 and not items:
            problems.append(f'{check}: exit status {status} without a FAIL line (see {base}.log)')
        named = [item for item in items if item[0] is not None]
        for item, line in items:
            if item is None and not named:
                problems.append(f'{check}: a FAIL line without an item and no item failed: {line}')
        failed.extend((check, item, line) for item, line in named)
    used = set()
    open_items = 0
    for check, item, line in failed:
        covering = [row for row in rows if row[0] == check and fnmatch.fnmatchcase(item, row[1])]
        if covering:
            open_items += 1
            used.update(row[3] for row in covering)
            print(f'open  own:{check}:{item}  {line}  [open: {covering[0][2]}]')
        else:
            problems.append(f'own:{check}:{item} failed and has no row: {line}')
    for check, item, reason, key in rows:
        if check not in checks:
            problems.append(f'row {key}: the check {check} was not run')
        elif key not in used:
            problems.append(f'row {key}: nothing failed under it, so it must be removed')
    for problem in problems:
        print(f'fail  {problem}')
    if problems:
        print(f'OWN CHECKS FAIL: {len(problems)} problems, {open_items} open items, checks: {" ".join(checks)}')
        return 1
    if open_items:
        print(f'OWN CHECKS OPEN: {open_items} failed items, each with a row in {pending}; checks: {" ".join(checks)}')
        return 0
    print(f'OWN CHECKS PASS: checks: {" ".join(checks)}')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
