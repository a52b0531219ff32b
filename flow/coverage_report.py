#!/usr/bin/env python3
import argparse
import os
import re
import sys


class ReportError(Exception):
    pass


def read_info(path):
    """Hit count per (file, line), the highest over every coverage point on the line."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError('no coverage data in %s' % path)
    lines = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if text.startswith('SF:'):
                current = text[3:]
                lines.setdefault(current, {})
            elif text.startswith('DA:'):
                match = re.fullmatch(r'DA:(\d+),(\d+)(,.*)?', text)
                if not match or current is None:
                    raise ReportError('%s:%d: cannot parse %r' % (path, number, text))
                line, count = int(match.group(1)), int(match.group(2))
                lines[current][line] = max(lines[current].get(line, 0), count)
            elif text == 'end_of_record':
                current = None
            elif text.startswith(('TN:', 'BRDA:', 'BRF:', 'BRH:', 'LF:', 'LH:', 'FN', 'FNDA:')) or not text:
                continue
            else:
                raise ReportError('%s:%d: cannot parse %r' % (path, number, text))
    return lines


def read_exclusions(path, root):
    """Lines left out of the figure: FILE "ANCHOR" COUNT REASON.

    The anchor is text that must appear on exactly one line of the file, or texts joined
    by " | " on consecutive lines, and the exclusion takes COUNT lines from its first line,
    so it follows its construct when lines move.
    """
    out = []
    if path is None:
        return out
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith('#'):
                continue
            match = re.fullmatch(r'(\S+)\s+"([^"]+)"\s+(\d+)\s+(.+)', text)
            if not match:
                raise ReportError('%s:%d: an exclusion needs a file, a quoted anchor, a line count and a reason'
                                  % (path, number))
            name, anchor, count = match.group(1), match.group(2), int(match.group(3))
            with open(os.path.join(root, name)) as source:
                lines = source.read().split('\n')
            parts = anchor.split(' | ')
            found = [index + 1 for index in range(len(lines) - len(parts) + 1)
                     if all(part in lines[index + step] for step, part in enumerate(parts))]
            if len(found) != 1:
                raise ReportError('%s:%d: anchor %r is on %d lines of %s, it must be on one'
                                  % (path, number, anchor, len(found), name))
            out.append((name, found[0], found[0] + count - 1, match.group(4), number))
    return out


def ranges(numbers):
    out = []
    for n in sorted(numbers):
        if out and n == out[-1][1] + 1:
            out[-1][1] = n
        else:
            out.append([n, n])
    return out


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument('info')
    parser.add_argument('--root', default='.')
    parser.add_argument('--exclusions')
    parser.add_argument('--min', type=float, default=90.0)
    parser.add_argument('--uncovered', help='file for the uncovered lines with their text')
    args = parser.parse_args(argv)

    try:
        data = read_info(args.info)
        exclusions = read_exclusions(args.exclusions, args.root)
    except (OSError, ReportError) as error:
        print('coverage: %s' % error)
        return 1

    rtl = {name: hits for name, hits in data.items() if re.fullmatch(r'rtl/[^/]+\.sv', name)}
    expected = sorted('rtl/' + f for f in os.listdir(os.path.join(args.root, 'rtl')) if f.endswith('.sv'))
    # Verilator instruments procedural blocks only, so a file of instances and continuous
    # assignments (a package, pll_core) has no coverage point and is listed with no lines.
    missing = []
    for name in expected:
        if name not in rtl:
            with open(os.path.join(args.root, name)) as source:
                if re.search(r'\balways', source.read()):
                    missing.append(name)
                else:
                    rtl[name] = {}
    if not data or missing:
        print('coverage: no coverage points for %s' % (' '.join(missing) or 'rtl/'))
        return 1

    excluded = {}
    status = 0
    for name, first, last, reason, number in exclusions:
        hits = rtl.get(name, {})
        span = [line for line in hits if first <= line <= last]
        if not span:
            print('coverage: exclusion on line %d names no instrumented line (%s %d-%d)'
                  % (number, name, first, last))
            status = 1
        covered = [line for line in span if hits[line]]
        if covered:
            print('coverage: exclusion on line %d covers lines that ran (%s %s); remove it'
                  % (number, name, ','.join(map(str, covered))))
            status = 1
        for line in span:
            excluded[(name, line)] = reason

    print('%-32s %7s %7s %8s %8s' % ('file', 'lines', 'covered', 'excluded', 'percent'))
    total_lines = total_covered = total_excluded = 0
    uncovered = []
    for name in sorted(rtl):
        hits = rtl[name]
        counted = [line for line in hits if (name, line) not in excluded]
        covered = [line for line in counted if hits[line]]
        total_lines += len(counted)
        total_covered += len(covered)
        total_excluded += len(hits) - len(counted)
        shown = '%7.1f%%' % (100.0 * len(covered) / len(counted)) if counted else '%8s' % '-'
        print('%-32s %7d %7d %8d %s' % (name, len(counted), len(covered), len(hits) - len(counted), shown))
        missed = [line for line in counted if not hits[line]]
        if missed:
            uncovered.append((name, missed))
    percent = 100.0 * total_covered / total_lines if total_lines else 0.0
    print('%-32s %7d %7d %8d %7.1f%%' % ('total', total_lines, total_covered, total_excluded, percent))

    if args.uncovered:
        with open(args.uncovered, 'w') as handle:
            for name, missed in uncovered:
                with open(os.path.join(args.root, name)) as source:
                    text = source.read().split('\n')
                for first, last in ranges(missed):
                    # Verilator 5.046 never counts a block that leaves its function through a
                    # return, so such a range may have run.
                    note = ''
                    if any(re.search(r'\breturn\b', text[line - 1]) for line in range(first, last + 1)):
                        note = '   (ends in a return, not counted by Verilator)'
                    place = '%s:%d-%d' % (name, first, last) if last > first else '%s:%d' % (name, first)
                    handle.write(place + note + '\n')
                    for line in range(first, last + 1):
                        handle.write('  %5d  %s\n' % (line, text[line - 1].rstrip()))

    if percent < args.min:
        print('coverage: %.1f %% of rtl/ lines is below the %.0f %% bar' % (percent, args.min))
        status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
