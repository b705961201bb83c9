import numpy as np

from .lattice import PARTITIONS, SITES, site_coords

PLAQUETTE_PATHS = [
    [(1, "nu"), (-1, "mu"), (-1, "nu")],
    [(-1, "nu"), (-1, "mu"), (1, "nu")],
]
RECTANGLE_PATHS = [
    [(1, "nu"), (1, "nu"), (-1, "mu"), (-1, "nu"), (-1, "nu")],
    [(1, "mu"), (1, "nu"), (-1, "mu"), (-1, "mu"), (-1, "nu")],
    [(1, "nu"), (-1, "mu"), (-1, "mu"), (-1, "nu"), (1, "mu")],
    [(-1, "nu"), (-1, "nu"), (-1, "mu"), (1, "nu"), (1, "nu")],
    [(1, "mu"), (-1, "nu"), (-1, "mu"), (-1, "mu"), (1, "nu")],
    [(-1, "nu"), (-1, "mu"), (-1, "mu"), (1, "nu"), (1, "mu")],
]


def rebuild(row0, row1):
    m = np.zeros((3, 3), dtype=complex)
    m[0] = row0
    m[1] = row1
    m[2] = np.conj(np.cross(row0, row1))
    return m


class Reference:
    """Double-precision lattice built from the same stored links."""

    def __init__(self, gfi):
        self.grid = gfi.grid
        self.size = self.grid.size
        self.links = {}
        for p in range(PARTITIONS):
            for mu in range(4):
                for s in range(SITES):
                    row0, row1 = gfi.banks[p][mu][s]
                    r0 = np.array([complex(re, im) for re, im in row0]) / 65536.0
                    r1 = np.array([complex(re, im) for re, im in row1]) / 65536.0
                    g = self.grid.global_coords(p, site_coords(s))
                    self.links[(mu, g)] = rebuild(r0, r1)

    def shift(self, x, d, n):
        y = list(x)
        y[d] = (y[d] + n) % self.size[d]
        return tuple(y)

    def path(self, start, steps, mu, nu):
        result = np.eye(3, dtype=complex)
        y = start
        for sign, name in steps:
            d = mu if name == "mu" else nu
            if sign > 0:
                result = result @ self.links[(d, y)]
                y = self.shift(y, d, 1)
            else:
                y = self.shift(y, d, -1)
                result = result @ self.links[(d, y)].conj().T
        return result

    def staple_sum(self, mu, x, c0, c1):
        start = self.shift(x, mu, 1)
        total = np.zeros((3, 3), dtype=complex)
        for nu in range(4):
            if nu == mu:
                continue
            for steps in PLAQUETTE_PATHS:
                total += c0 * self.path(start, steps, mu, nu)
            for steps in RECTANGLE_PATHS:
                total += c1 * self.path(start, steps, mu, nu)
        return total

    def force(self, mu, x, c0, c1):
        xm = self.links[(mu, x)] @ self.staple_sum(mu, x, c0, c1)
        d = xm - xm.conj().T
        return d / 2 - np.trace(d) / 6 * np.eye(3)


def momentum_matrix(reals, scale=2.0 ** -20):
    p00, p11, r01, i01, r02, i02, r12, i12 = [v * scale for v in reals]
    m = np.zeros((3, 3), dtype=complex)
    m[0, 0] = 1j * p00
    m[1, 1] = 1j * p11
    m[2, 2] = -1j * (p00 + p11)
    m[0, 1] = complex(r01, i01)
    m[0, 2] = complex(r02, i02)
    m[1, 2] = complex(r12, i12)
    m[1, 0] = -np.conj(m[0, 1])
    m[2, 0] = -np.conj(m[0, 2])
    m[2, 1] = -np.conj(m[1, 2])
    return m


def momentum_reals(m):
    return [m[0, 0].imag, m[1, 1].imag, m[0, 1].real, m[0, 1].imag, m[0, 2].real, m[0, 2].imag,
            m[1, 2].real, m[1, 2].imag]


def taylor_exp(a):
    m = np.eye(3, dtype=complex)
    for k in range(6, 0, -1):
        m = np.eye(3) + a @ m / k
    return m


def reunitarize(u):
    r0 = u[0] / np.linalg.norm(u[0])
    r1 = u[1] - np.vdot(r0, u[1]) * r0
    r1 = r1 / np.linalg.norm(r1)
    return rebuild(r0, r1)

