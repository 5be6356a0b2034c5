from fp32 import POS_ZERO, add, fma, is_nan, is_zero, mul, negate, recip, sign_of, sqrt

GRAM = 1 << 0
FACTOR = 1 << 1
APPLY = 1 << 2
SELF = 1 << 3
CLEAR = 1 << 4

BUSY = 1 << 0
NOT_PD = 1 << 1
FAILED = 1 << 2
X_VALID = 1 << 3

# window words of the factor memory
G_BASE = 0
R_BASE = 64
X_BASE = 128
WINDOW_WORDS = 256


def rows_of(elements):
    return [list(elements[8 * r:8 * r + 8]) for r in range(len(elements) // 8)]


def take_packet(words, rows):
    """Rows of one s_axis_ packet and whether its TLAST was misplaced.

    words holds two elements per beat, TLAST on the last beat. Elements past
    an early TLAST are +0 and beats past the expected rows are discarded.
    """
    assert len(words) % 2 == 0 and len(words) > 0
    expected = 8 * rows
    elements = list(words[:expected]) + [POS_ZERO] * max(0, expected - len(words))
    return rows_of(elements), len(words) != expected


def is_positive(x):
    return not is_nan(x) and not is_zero(x) and sign_of(x) == 0


def gram_sums(v_rows, w_rows):
    """Column sums of every tile, as sums[k][i]."""
    sums = []
    for k in range(8):
        partial = [[POS_ZERO] * 8, [POS_ZERO] * 8]
        for r, (v, w) in enumerate(zip(v_rows, w_rows)):
            p = r % 2
            for i in range(8):
                partial[p][i] = fma(v[i], w[k], partial[p][i])
        sums.append([add(partial[0][i], partial[1][i]) for i in range(8)])
    return sums


def factor(g):
    """Cholesky of the upper triangle of g and the inverse of the factor."""
    r = [[POS_ZERO] * 8 for _ in range(8)]
    inv = [POS_ZERO] * 8
    not_pd = False

    # rows of R, left-looking
    for j in range(8):
        d = g[j][j]
        for m in range(j):
            d = fma(negate(r[m][j]), r[m][j], d)
        if not is_positive(d):
            not_pd = True
        r[j][j] = sqrt(d)
        inv[j] = recip(r[j][j])
        for c in range(j + 1, 8):
            t = g[j][c]
            for m in range(j):
                t = fma(negate(r[m][j]), r[m][c], t)
            r[j][c] = mul(t, inv[j])

    # columns of X, bottom up
    x = [[POS_ZERO] * 8 for _ in range(8)]
    for c in range(8):
        x[c][c] = inv[c]
        for i in range(c - 1, -1, -1):
            t = mul(r[i][i + 1], x[i + 1][c])
            for m in range(i + 2, c + 1):
                t = fma(r[i][m], x[m][c], t)
            x[i][c] = mul(t, negate(inv[i]))
    return r, x, not_pd


def apply_row(w, x):
    q = []
    for k in range(8):
        t = mul(w[0], x[0][k])
        for j in range(1, k + 1):
            t = fma(w[j], x[j][k], t)
        q.append(t)
    return q


class Result:
    def __init__(self, status, chain, g, r, x, q):
        self.status = status
        self.chain = chain
        self.g = g
        self.r = r
        self.x = x
        self.q = q


class Engine:
    """Compute domain of bgo_top at command level.

    Window words that were never written since power-up are None. The
    memories keep their contents through a reset.
    """

    def __init__(self):
        self.window = [None] * WINDOW_WORDS
        self.reset()

    def reset(self):
        self.status = 0
        self.tile_x = None

    # factor memory window
    def window_write(self, word, value):
        self.window[word] = value & 0xFFFFFFFF

    def window_read(self, word):
        return self.window[word]

    def matrix(self, base):
        return [self.window[base + 8 * i:base + 8 * i + 8] for i in range(8)]

    def store(self, base, m):
        for i in range(8):
            self.window[base + 8 * i:base + 8 * i + 8] = m[i]

    def gram(self):
        g = self.matrix(G_BASE)
        if any(word is None for row in g for word in row):
            raise RuntimeError("running Gram is undefined")
        return g

    def accepts(self, ctrl):
        if not ctrl & (GRAM | FACTOR | APPLY):
            return False
        if ctrl & (SELF | CLEAR) and not ctrl & GRAM:
            return False
        if ctrl & APPLY and not ctrl & FACTOR and not self.status & X_VALID:
            return False
        return True

    def command(self, ctrl, gram_rows=0, apply_rows=0, v_words=(), w_words=(), apply_words=()):
        """Run one CTRL write. Returns None when the write is refused.

        v_words and apply_words are the s_axis_ packets as sent (two words a
        beat), w_words the W port rows of the Gram pass.
        """
        if not self.accepts(ctrl):
            return None
        self.status &= ~(NOT_PD | FAILED)
        chain = True
        q = None

        if ctrl & GRAM:
            assert len(w_words) == 8 * gram_rows
            w_rows = rows_of(w_words)
            if ctrl & SELF or gram_rows == 0:
                assert not v_words
                v_rows = w_rows
                mismatch = False
            else:
                v_rows, mismatch = take_packet(v_words, gram_rows)
            sums = gram_sums(v_rows, w_rows)
            g = [[POS_ZERO] * 8 for _ in range(8)] if ctrl & CLEAR else self.gram()
            for i in range(8):
                for k in range(8):
                    g[i][k] = add(g[i][k], sums[k][i])
            self.store(G_BASE, g)
            if mismatch:
                self.status |= FAILED
                chain = False

        if chain and ctrl & FACTOR:
            r, x, not_pd = factor(self.gram())
            self.store(R_BASE, r)
            self.store(X_BASE, x)
            self.tile_x = x
            self.status |= X_VALID
            if not_pd:
                self.status |= NOT_PD

        if chain and ctrl & APPLY:
            if apply_rows == 0:
                assert not apply_words
                w_rows, mismatch = [], False
            else:
                w_rows, mismatch = take_packet(apply_words, apply_rows)
            q = [apply_row(w, self.tile_x) for w in w_rows]
            if mismatch:
                self.status |= FAILED

        return Result(self.status, chain, self.matrix(G_BASE), self.matrix(R_BASE),
                      self.matrix(X_BASE), q)
