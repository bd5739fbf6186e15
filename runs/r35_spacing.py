#!/usr/bin/env python3
"""Job lists and checks of run record r35 (single spacings of back-to-back
symbols, trains of eight).

  r35_spacing.py jobs a|b|short|table|issue   print one job a line:
      NPRB START_PRB SERVED THRESH NOISE P0 P1 P2 P3 FAMILY
      Pn marks with one character a group (1 = present) the groups in
      which port n is planted on every symbol. Lists a and b are those of
      r34 (runs/r34_spacing.py, same seeds).
  r35_spacing.py check LOG...                 read the MIX lines of run
      logs, print the checks, and exit 1 when a run is incomplete or a
      statement of specification section 3.3 fails.

The figures are in the run record r35.
"""
import random
import sys

import r34_spacing as r34

COUNT = 8          # symbols in a train
SLOT = 1           # cycles a single spacing may move (write slot, one in three)
LAST_SHORT = 38    # cycles the last spacing of a train fell short of max(W, I) in r35


def groups_of(nprb):
    return r34.groups_of(nprb)


def prbs_of(nprb, grp):
    return r34.prbs_of(nprb, grp)


def advance(start):
    return r34.advance(start)


def head_time(nprb, start):
    return r34.head_time(nprb, start)


# ----------------------------------------------------------------------------
# Job lists
# ----------------------------------------------------------------------------
def plain(jobs):
    """r34 jobs (NPRB START SERVED P0..P3 FAMILY) with the default THRESH and noise."""
    return [(n, s, v, 4096, 64, p0, p1, p2, p3, fam) for (n, s, v, p0, p1, p2, p3, fam) in jobs]


def jobs_short():
    """Symbols of 1 to 12 PRBs at random START_PRB, every SERVED value."""
    rng = random.Random(3501)
    out = []
    for _ in range(1500):
        n = rng.randint(1, 12)
        s = rng.randint(0, 511)
        g = groups_of(n)
        v = rng.choice([0, rng.randint(1, 15), rng.randint(1, 15)])
        p = ['0' * g] * 4
        for q in range(4):
            if not (v >> q) & 1 and rng.random() < 0.5:
                p[q] = ''.join('1' if rng.random() < 0.7 else '0' for _ in range(g))
        if v == 0 and all('1' not in x for x in p):
            p[rng.randint(0, 3)] = '1' * g
        out.append((n, s, v, 4096, 64, *p, 'short'))
    return out


def jobs_table():
    """Cases of the table of section 3.3, and full-band symbols."""
    rng = random.Random(3502)
    out = []
    for _ in range(150):
        n = rng.choice([rng.randint(11, 273), 273, 11, 12])
        s = rng.choice([0, 509, 511, rng.randint(0, 511)])
        g = groups_of(n)
        out.append((n, s, 0, 4096, 64, '1' * g, '0' * g, '1' * g, '0' * g, 'both'))
    for _ in range(150):
        n = rng.choice([4 * rng.randint(10, 68), 4 * rng.randint(10, 68) + rng.randint(2, 3), 273])
        s = rng.choice([0, rng.randint(0, 511)])
        g = groups_of(n)
        if n % 4 == 1 and advance(s) > 446:
            s = rng.randint(0, 452)
        if n % 4 in (2, 3) and advance(s) > 476:
            s = rng.randint(0, 492)
        q = rng.randint(0, 3)
        p = ['0' * g] * 4
        p[q] = '1' * g
        out.append((n, s, 0, 4096, 64, *p, 'one'))
    for s in (0, 255, 509, 511):
        out.append((273, s, 12, 4096, 64, '0' * 69, '0' * 69, '0' * 69, '0' * 69, 'band'))
        out.append((273, s, 15, 4096, 64, '0' * 69, '0' * 69, '0' * 69, '0' * 69, 'band'))
    return out


def jobs_issue():
    """The cases of the documents fault, in the bench's terms."""
    one = lambda g: '1' * g
    none = lambda g: '0' * g
    return [
        (4, 194, 1, 4096, 64, one(1), none(1), none(1), one(1), 'issue'),
        (33, 509, 12, 65535, 65535, none(9), none(9), none(9), none(9), 'issue'),
        (2, 27, 5, 4096, 64, one(1), none(1), one(1), none(1), 'issue'),
        (2, 23, 7, 4096, 64, one(1), one(1), one(1), none(1), 'issue'),
        (4, 194, 0, 4096, 64, one(1), none(1), one(1), none(1), 'issue'),
        (33, 511, 3, 65535, 65535, none(9), none(9), none(9), none(9), 'issue'),
        (33, 508, 12, 65535, 65535, none(9), none(9), none(9), none(9), 'issue'),
    ]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def in_table(nprb, start, sets):
    both = set(sets) == {'3'}
    one = set(sets) <= {'1', '2'} and len(set(sets)) == 1
    a = advance(start)
    if both:
        return nprb >= 11
    if not one:
        return False
    if nprb >= 40 and nprb % 4 == 0:
        return True
    if nprb >= 41 and nprb % 4 in (2, 3):
        return a <= 476
    if nprb >= 41 and nprb % 4 == 1:
        return a <= 446
    return False


def read_runs(paths):
    """One list of rows a run (symbols 1 to COUNT - 1); a run that did not
    end with COUNT MIX lines of one setting and active sets and BENCH PASS
    is returned in the second list."""
    runs = []
    broken = []
    for path in paths:
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            broken.append((path, str(error)))
            continue
        mix = [line.split() for line in text if line.startswith('MIX ')]
        passed = any(line.strip() == 'BENCH PASS' for line in text)
        if len(mix) != COUNT or not passed:
            broken.append((path, '%d MIX lines, %s' % (len(mix), 'BENCH PASS' if passed else 'no BENCH PASS')))
            continue
        rows = []
        for fields in mix:
            try:
                d = dict(zip(fields[1::2], fields[2::2]))
                row = dict(run=path.split('/')[-1], nprb=int(d['nprb']), start=int(d['start']),
                           served=int(d['served']), symbol=int(d['symbol']), T=int(d['diff']),
                           W=int(d['solver']), sets=d['sets'])
            except (KeyError, ValueError):
                broken.append((path, 'unparsed line: ' + ' '.join(fields)))
                rows = None
                break
            if len(row['sets']) != groups_of(row['nprb']) or set(row['sets']) - set('0123'):
                broken.append((path, 'bad active sets: ' + row['sets']))
                rows = None
                break
            rows.append(row)
        if rows is None:
            continue
        if len({(r['W'], r['sets']) for r in rows}) != 1 or [r['symbol'] for r in rows] != list(range(COUNT)):
            broken.append((path, 'symbols differ in W or active sets, or are out of order'))
            continue
        for r in rows:
            n, s = r['nprb'], r['start']
            r['I'] = head_time(n, s)
            r['E'] = sum(12 * prbs_of(n, j) + 21 for j, c in enumerate(r['sets']) if c == '0')
            r['J'] = advance(s) + 12 * prbs_of(n, 0) + 21
            r['empty'] = r['sets'].count('0')
            r['low'] = max(r['W'], r['I'])
            r['bound'] = r['W'] + min(r['I'], r['E'] + r['J'])
            r['table'] = in_table(n, s, r['sets'])
        runs.append(rows[1:])
    return runs, broken


def show(r):
    return ('%s symbol %d: NPRB %d START_PRB %d SERVED %d T %d W %d I %d E %d J %d groups with nothing %d'
            % (r['run'], r['symbol'], r['nprb'], r['start'], r['served'], r['T'], r['W'], r['I'],
               r['E'], r['J'], r['empty']))


def check(paths):
    runs, broken = read_runs(paths)
    failed = bool(broken)
    for path, why in broken:
        print('INCOMPLETE %s: %s' % (path, why))
    if not runs:
        print('no spacing read')
        return 1
    steady = [r for rows in runs for r in rows[:-1]]
    last = [rows[-1] for rows in runs]
    fails = []

    def bad(what, rows):
        print('%s: %d' % (what, len(rows)))
        for r in rows[:10]:
            print('  FAIL ' + show(r))
        fails.extend(rows)

    print('runs read %d, spacings %d followed by a symbol, %d last of a train'
          % (len(runs), len(steady), len(last)))
    # single spacings followed by another symbol
    bad('T below max(W, I) - 1', [r for r in steady if r['T'] < r['low'] - SLOT])
    bad('T above W + min(I, E + J)', [r for r in steady if r['T'] > r['bound']])
    full = [r for r in steady if r['empty'] == 0]
    bad('every group with a port, T above max(W, I) + 62', [r for r in full if r['T'] > r['low'] + 61 + SLOT])
    table = [r for r in steady if r['table']]
    bad('cases of the table, T not W', [r for r in table if r['T'] != r['W']])
    # a single spacing about the mean of the train (symbols 0 to COUNT - 2)
    far = []
    spread = 0
    for rows in runs:
        inner = rows[:-1]
        total = sum(r['T'] for r in inner)
        for r in inner:
            gap = abs(len(inner) * r['T'] - total)
            spread = max(spread, gap)
            if gap > len(inner) * 2 * SLOT:
                far.append(r)
    bad('T more than two cycles from the mean of its train', far)
    # the mean of a train, and three consecutive spacings against it
    uneven = []
    mean_low = []
    mean_high = []
    for rows in runs:
        inner = rows[:-1]
        total = sum(r['T'] for r in inner)
        sums = {sum(r['T'] for r in inner[k:k + 3]) for k in range(len(inner) - 2)}
        if len(sums) != 1:
            uneven.append((max(sums) - min(sums), inner[0]))
        r = inner[0]
        if total < len(inner) * r['low']:
            mean_low.append(r)
        if total > len(inner) * r['bound'] or (r['empty'] == 0 and total > len(inner) * (r['low'] + 61)):
            mean_high.append(r)
    bad('train mean below max(W, I)', mean_low)
    bad('train mean above W + min(I, E + J), or above max(W, I) + 61 with a port in every group', mean_high)
    band2 = [r for r in steady if r['nprb'] == 273 and set(r['sets']) == {'3'}]
    bad('full band, both CDM groups active, T not 17,208', [r for r in band2 if r['T'] != 17208])
    band1 = [r for r in steady if r['nprb'] == 273 and r['W'] == 8604]
    bad('full band, one CDM group empty throughout, T above 8,640', [r for r in band1 if r['T'] > 8640])
    # three consecutive spacings, each followed by a symbol
    triples = []
    for rows in runs:
        inner = rows[:-1]
        for k in range(len(inner) - 2):
            triples.append(inner[k:k + 3])
    low3 = [t for t in triples if sum(r['T'] for r in t) < 3 * t[0]['low']]
    high3 = [t for t in triples if t[0]['empty'] == 0 and sum(r['T'] for r in t) > 3 * (t[0]['low'] + 61)]
    bound3 = [t for t in triples if sum(r['T'] for r in t) > 3 * t[0]['bound']]
    bad('three spacings below 3 * max(W, I)', [t[0] for t in low3])
    bad('three spacings, every group with a port, above 3 * (max(W, I) + 61)', [t[0] for t in high3])
    bad('three spacings above 3 * (W + min(I, E + J))', [t[0] for t in bound3])
    # the last spacing of a train
    bad('last spacing below max(W, I) - %d' % LAST_SHORT, [r for r in last if r['T'] < r['low'] - LAST_SHORT])
    bad('last spacing above W + min(I, E + J)', [r for r in last if r['T'] > r['bound']])
    bad('last spacing, every group with a port, above max(W, I) + 62',
        [r for r in last if r['empty'] == 0 and r['T'] > r['low'] + 61 + SLOT])
    failed = failed or bool(fails)

    # figures
    print('figures:')
    d = {}
    for r in steady:
        k = r['T'] - r['low']
        d[k] = d.get(k, 0) + 1
    print('  followed by a symbol, T - max(W, I) from %d to %d; at -1: %d, at 0: %d, at +1: %d'
          % (min(d), max(d), d.get(-1, 0), d.get(0, 0), d.get(1, 0)))
    if full:
        r = max(full, key=lambda r: r['T'] - r['low'])
        print('  every group with a port: %d spacings, largest T - max(W, I) %d, %s'
              % (len(full), r['T'] - r['low'], show(r)))
    some = [r for r in steady if r['empty'] > 0 and r['W'] > 0]
    if some:
        r = min(some, key=lambda r: r['bound'] - r['T'])
        print('  some group with nothing to solve and W > 0: %d spacings, least margin to the bound %d, %s'
              % (len(some), r['bound'] - r['T'], show(r)))
    zero = [r for r in steady if r['W'] == 0]
    if zero:
        print('  W = 0: %d spacings, T - I from %d to %d' % (len(zero), min(r['T'] - r['I'] for r in zero),
                                                         max(r['T'] - r['I'] for r in zero)))
    print('  largest distance of a single spacing from the mean of its train: %.2f cycles' % (spread / (COUNT - 2)))
    moving = 0
    for rows in runs:
        inner = rows[:-1]
        if len({r['T'] for r in inner}) > 1:
            moving += 1
            if sum(r['T'] for r in inner) % (3 * len(inner)) == 0 and len(inner) % 3 == 0:
                print('  NOTE moving spacings with a mean that is a multiple of three: ' + show(inner[0]))
    print('  trains whose spacings move: %d of %d' % (moving, len(runs)))
    print('  trains whose sums of three consecutive spacings differ: %d, by at most %d'
          % (len(uneven), max([u[0] for u in uneven] or [0])))
    print('  cases of the table: %d spacings followed by a symbol' % len(table))
    sums = [sum(r['T'] for r in t) for t in triples]
    print('  three consecutive spacings: %d' % len(triples))
    if last:
        r = min(last, key=lambda r: r['T'] - r['low'])
        print('  last of a train: %d, T - max(W, I) from %d (%s) to %d'
              % (len(last), r['T'] - r['low'], show(r), max(x['T'] - x['low'] for x in last)))
        r = min(last, key=lambda r: r['T'] - r['W'])
        print('  last of a train: least T - W %d, %s' % (r['T'] - r['W'], show(r)))
        tl = [x for x in last if x['table']]
        if tl:
            print('  last of a train in the table cases: %d, T - W from %d to %d'
                  % (len(tl), min(x['T'] - x['W'] for x in tl), max(x['T'] - x['W'] for x in tl)))
    band = [r for r in steady if r['nprb'] == 273]
    if band:
        r = max(band, key=lambda r: r['T'])
        print('  full band followed by a symbol: %d spacings, largest T %d, %s' % (len(band), r['T'], show(r)))
        if band2:
            print('  full band, both CDM groups active: %d spacings, T from %d to %d'
                  % (len(band2), min(x['T'] for x in band2), max(x['T'] for x in band2)))
        if band1:
            print('  full band, one CDM group empty throughout: %d spacings, largest T %d'
                  % (len(band1), max(x['T'] for x in band1)))
    print('RESULT %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


def main(argv):
    if len(argv) == 2 and argv[0] == 'jobs':
        lists = {'a': lambda: plain(r34.jobs_a()), 'b': lambda: plain(r34.jobs_b()),
                 'short': jobs_short, 'table': jobs_table, 'issue': jobs_issue}
        if argv[1] not in lists:
            print('unknown job list %s' % argv[1], file=sys.stderr)
            return 2
        for job in lists[argv[1]]():
            print(*job)
        return 0
    if len(argv) >= 2 and argv[0] == 'check':
        return check(argv[1:])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
