#!/usr/bin/env python3
"""Job lists and checks of run record r34 (spacing of back-to-back symbols).

  r34_spacing.py jobs a|b|c|issue   print one job a line:
      NPRB START_PRB SERVED P0 P1 P2 P3 [Q0 Q1 Q2 Q3] FAMILY
      Pn marks with one character a group (1 = present) the groups in which
      port n is planted on the even symbols, Qn on the odd ones (sweep c).
  r34_spacing.py check LOG...       read the MIX lines of run logs, print
      the bound checks, and exit 1 when a run is incomplete or a bound of
      specification section 3.3 fails.

The figures and the derivation are in the run record r34.
"""
import random
import sys


def groups_of(nprb):
    return (nprb + 3) // 4


def prbs_of(nprb, grp):
    return min(4, nprb - 4 * grp)


def advance(start):
    return 102 + (3 * start) // 4 + 2 * ((3 * start) % 4)


def head_time(nprb, start):
    return advance(start) + 12 * nprb + 21 * (groups_of(nprb) - 1)


# ----------------------------------------------------------------------------
# Job lists
# ----------------------------------------------------------------------------
def jobs_a():
    rng = random.Random(34)

    def pattern(g, kind):
        if kind == 'prefix':
            k = rng.randint(1, g)
            return ''.join('1' if i < k else '0' for i in range(g))
        if kind == 'suffix':
            k = rng.randint(1, g)
            return ''.join('1' if i >= g - k else '0' for i in range(g))
        if kind == 'block':
            a = rng.randint(0, g - 1)
            b = rng.randint(a, g - 1)
            return ''.join('1' if a <= i <= b else '0' for i in range(g))
        if kind == 'random':
            d = rng.choice([0.05, 0.1, 0.2, 0.3, 0.5, 0.7, 0.9])
            return ''.join('1' if rng.random() < d else '0' for i in range(g))
        if kind == 'periodic':
            m = rng.randint(2, 12)
            ph = rng.randint(0, m - 1)
            w = rng.randint(1, m - 1)
            return ''.join('1' if (i + ph) % m < w else '0' for i in range(g))
        if kind == 'runs':
            s = ''
            on = rng.random() < 0.5
            while len(s) < g:
                r = rng.randint(1, 12)
                s += ('1' if on else '0') * r
                on = not on
            return s[:g]
        if kind == 'last':
            return '0' * (g - 1) + '1'
        if kind == 'first':
            return '1' + '0' * (g - 1)
        raise ValueError(kind)

    kinds = ['prefix', 'suffix', 'block', 'random', 'periodic', 'runs', 'last', 'first']
    out = []
    for _ in range(3000):
        fam = rng.choice(['one', 'one', 'both', 'served', 'none'])
        nprb = rng.choice([rng.randint(1, 273), rng.randint(200, 273), 273, rng.randint(1, 60)])
        start = rng.choice([rng.randint(0, 511), rng.randint(440, 511), 0, 509])
        g = groups_of(nprb)
        p = ['0' * g] * 4
        served = 0
        if fam == 'one':
            q = rng.randint(0, 3)
            p[q] = pattern(g, rng.choice(kinds))
            if rng.random() < 0.3:
                p[q ^ 1] = pattern(g, rng.choice(kinds))
        elif fam == 'both':
            p[rng.randint(0, 1)] = pattern(g, rng.choice(kinds))
            p[rng.randint(2, 3)] = pattern(g, rng.choice(kinds))
        elif fam == 'served':
            served = rng.randint(1, 15)
            for q in range(4):
                if not (served >> q) & 1 and rng.random() < 0.6:
                    p[q] = pattern(g, rng.choice(kinds))
        out.append((nprb, start, served, *p, fam))
    return out


def jobs_b():
    rng = random.Random(3402)
    out = []
    for _ in range(300):
        n = rng.choice([rng.randint(1, 273), 273, 269, 270, 271, 272, rng.randint(1, 40)])
        s = rng.choice([0, 509, 511, rng.randint(0, 511)])
        g = groups_of(n)
        pos = rng.choice([0, g - 1, rng.randint(0, g - 1)])
        m = ''.join('1' if i == pos else '0' for i in range(g))
        p = ['0' * g] * 4
        if rng.random() < 0.5:
            p[rng.randint(0, 3)] = m
        else:
            p[rng.randint(0, 1)] = m
            p[rng.randint(2, 3)] = m
        out.append((n, s, 0, *p, 'single'))
    for _ in range(300):
        n = rng.choice([273, rng.randint(100, 273)])
        s = rng.choice([0, 509, rng.randint(0, 511)])
        g = groups_of(n)
        k = rng.randint(1, g - 1)
        per = rng.choice(['10', '100', '1000', '10000', '110', '1100'])
        tail = (per * 80)[:g - k]
        head = '1' * k
        if rng.random() < 0.5:
            a, b = head + tail, head + '0' * (g - k)
        else:
            a, b = tail[:k] + '1' * (g - k), '0' * k + '1' * (g - k)
        p = ['0' * g] * 4
        p[rng.randint(0, 1)] = a
        p[rng.randint(2, 3)] = b
        out.append((n, s, 0, *p, 'halves'))
    for _ in range(300):
        n = rng.choice([273, rng.randint(20, 273)])
        s = rng.choice([0, 509, rng.randint(0, 511)])
        g = groups_of(n)
        per = rng.choice(['10', '100', '1000', '110', '1110', '11110', '111110', '1111100000', '10000000'])
        ph = rng.randint(0, len(per) - 1)
        m = ((per * 80)[ph:])[:g]
        p = ['0' * g] * 4
        p[rng.randint(0, 3)] = m
        out.append((n, s, 0, *p, 'sparse'))
    return out


def jobs_c():
    rng = random.Random(3403)
    kinds = ['prefix', 'suffix', 'block', 'random', 'runs', 'last', 'first', 'all', 'none']

    def pattern(g, kind):
        if kind == 'prefix':
            k = rng.randint(1, g)
            return '1' * k + '0' * (g - k)
        if kind == 'suffix':
            k = rng.randint(1, g)
            return '0' * (g - k) + '1' * k
        if kind == 'block':
            a = rng.randint(0, g - 1)
            b = rng.randint(a, g - 1)
            return ''.join('1' if a <= i <= b else '0' for i in range(g))
        if kind == 'random':
            d = rng.choice([0.1, 0.3, 0.5, 0.7, 0.9])
            return ''.join('1' if rng.random() < d else '0' for i in range(g))
        if kind == 'runs':
            s = ''
            on = rng.random() < 0.5
            while len(s) < g:
                r = rng.randint(1, 12)
                s += ('1' if on else '0') * r
                on = not on
            return s[:g]
        if kind == 'last':
            return '0' * (g - 1) + '1'
        if kind == 'first':
            return '1' + '0' * (g - 1)
        if kind == 'all':
            return '1' * g
        return '0' * g

    out = []
    for _ in range(500):
        n = rng.choice([273, rng.randint(1, 273), rng.randint(1, 40)])
        s = rng.choice([0, 509, rng.randint(0, 511)])
        g = groups_of(n)
        v = rng.choice([0, 0, 0, rng.randint(1, 15)])
        p = ['0' * g] * 4
        q = ['0' * g] * 4
        for arr in (p, q):
            for c in range(4):
                if not (v >> c) & 1 and rng.random() < 0.4:
                    arr[c] = pattern(g, rng.choice(kinds))
        out.append((n, s, v, *p, *q, 'alt'))
    return out


def jobs_issue():
    def ports(g, k):
        return '1' * k + '0' * (g - k)
    z = '0' * 69
    return [
        (273, 0, 0, z, z, ports(69, 64), z, 'issue'),
        (273, 511, 0, z, z, ports(69, 64), z, 'issue'),
        (108, 476, 0, '0' * 27, '0' * 27, ports(27, 18), '0' * 27, 'issue'),
        (44, 452, 0, '0' * 11, '0' * 11, ports(11, 6), '0' * 11, 'issue'),
        (273, 454, 0, z, ports(69, 40), ports(69, 40), z, 'issue'),
    ]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_runs(paths):
    """One row per spacing of symbols 1 to 3; a run that did not end with
    five MIX lines and BENCH PASS is returned in the second list."""
    rows = []
    broken = []
    for path in paths:
        try:
            text = open(path).read().splitlines()
        except OSError as error:
            broken.append((path, str(error)))
            continue
        mix = [line.split() for line in text if line.startswith('MIX ')]
        passed = any(line.strip() == 'BENCH PASS' for line in text)
        if len(mix) != 5 or not passed:
            broken.append((path, '%d MIX lines, %s' % (len(mix), 'BENCH PASS' if passed else 'no BENCH PASS')))
            continue
        for fields in mix:
            try:
                d = dict(zip(fields[1::2], fields[2::2]))
                symbol = int(d['symbol'])
                row = dict(run=path.split('/')[-1], nprb=int(d['nprb']), start=int(d['start']),
                           served=int(d['served']), symbol=symbol, T=int(d['diff']),
                           W=int(d['solver']), sets=d['sets'])
            except (KeyError, ValueError):
                broken.append((path, 'unparsed line: ' + ' '.join(fields)))
                break
            if len(row['sets']) != groups_of(row['nprb']) or set(row['sets']) - set('0123'):
                broken.append((path, 'bad active sets: ' + row['sets']))
                break
            if 1 <= symbol <= 3:
                rows.append(row)
    return rows, broken


def check(paths):
    rows, broken = read_runs(paths)
    failed = bool(broken)
    for path, why in broken:
        print('INCOMPLETE %s: %s' % (path, why))
    if not rows:
        print('no spacing read')
        return 1
    for r in rows:
        n, s = r['nprb'], r['start']
        r['I'] = head_time(n, s)
        r['E'] = sum(12 * prbs_of(n, j) + 21 for j, c in enumerate(r['sets']) if c == '0')
        r['J'] = advance(s) + 12 * prbs_of(n, 0) + 21
        r['empty'] = r['sets'].count('0')
        r['low'] = max(r['W'], r['I'])
        r['bound'] = r['W'] + min(r['I'], r['E'] + r['J'])

    def show(r):
        return ('%s symbol %d: NPRB %d START_PRB %d SERVED %d T %d W %d I %d E %d J %d groups with nothing %d'
                % (r['run'], r['symbol'], r['nprb'], r['start'], r['served'], r['T'], r['W'], r['I'],
                   r['E'], r['J'], r['empty']))

    print('runs read %d, spacings %d' % (len(paths) - len(broken), len(rows)))
    below = [r for r in rows if r['T'] < r['low']]
    above = [r for r in rows if r['T'] > r['bound']]
    full = [r for r in rows if r['empty'] == 0]
    over = [r for r in full if r['T'] > r['low'] + 61]
    print('T below max(W, I): %d' % len(below))
    print('T above W + min(I, E + J): %d' % len(above))
    print('every group with a port: %d spacings, T above max(W, I) + 61: %d' % (len(full), len(over)))
    for r in (below + above + over)[:20]:
        print('  FAIL ' + show(r))
    failed = failed or bool(below or above or over)
    if full:
        r = max(full, key=lambda r: r['T'] - r['low'])
        print('  largest T - max(W, I): %d, %s' % (r['T'] - r['low'], show(r)))
    some = [r for r in rows if r['empty'] > 0]
    print('some group with nothing to solve: %d spacings' % len(some))
    if some:
        r = max(some, key=lambda r: r['T'] - r['low'])
        print('  largest T - max(W, I): %d, %s' % (r['T'] - r['low'], show(r)))
        r = min(some, key=lambda r: r['bound'] - r['T'])
        print('  least margin to the bound: %d, %s' % (r['bound'] - r['T'], show(r)))
        withw = [r for r in some if r['W'] > 0]
        if withw:
            r = min(withw, key=lambda r: r['bound'] - r['T'])
            print('  least margin to the bound with W > 0: %d, %s' % (r['bound'] - r['T'], show(r)))
        r = min(some, key=lambda r: r['W'] + r['E'] + r['J'] - r['T'])
        print('  least margin to W + E + J: %d, %s' % (r['W'] + r['E'] + r['J'] - r['T'], show(r)))
        r = min(some, key=lambda r: r['W'] + r['I'] - r['T'])
        print('  least margin to W + I: %d, %s' % (r['W'] + r['I'] - r['T'], show(r)))
    band = [r for r in rows if r['nprb'] == 273]
    if band:
        r = max(band, key=lambda r: r['T'])
        print('full band: %d spacings, largest T %d, %s' % (len(band), r['T'], show(r)))
    print('RESULT %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


def main(argv):
    if len(argv) >= 2 and argv[0] == 'jobs' and len(argv) == 2:
        lists = {'a': jobs_a, 'b': jobs_b, 'c': jobs_c, 'issue': jobs_issue}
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
