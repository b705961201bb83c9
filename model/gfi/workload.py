import numpy as np

from .lattice import PARTITIONS, SITES, group_sites, site_coords
from .reference import Reference, momentum_matrix, momentum_reals, taylor_exp, reunitarize, rebuild
from .system import GFI, momentum_beat, unpack_momentum_payload


def quantize(value, fraction, bits):
    v = int(round(value * (1 << fraction)))
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, v))


def random_su3(rng, spread=None):
    if spread is None:
        z = (rng.standard_normal((3, 3)) + 1j * rng.standard_normal((3, 3))) / np.sqrt(2)
        q, r = np.linalg.qr(z)
        q = q @ np.diag(np.diag(r) / np.abs(np.diag(r)))
    else:
        h = rng.standard_normal((3, 3)) + 1j * rng.standard_normal((3, 3))
        h = (h + h.conj().T) / 2
        h -= np.trace(h) / 3 * np.eye(3)
        w, v = np.linalg.eigh(h)
        q = v @ np.diag(np.exp(1j * spread * w)) @ v.conj().T
    q = q / np.linalg.det(q) ** (1.0 / 3.0)
    return q


def random_momentum(rng, scale=1.0):
    reals = rng.standard_normal(8) * scale
    return tuple(quantize(v, 20, 24) for v in reals)


def initial_links(gfi, rng, spread):
    for p in range(PARTITIONS):
        for mu in range(4):
            for s in range(SITES):
                u = random_su3(rng, spread)
                rows = []
                for r in range(2):
                    rows.append(tuple((quantize(u[r, j].real, 16, 18), quantize(u[r, j].imag, 16, 18))
                                      for j in range(3)))
                gfi.banks[p][mu][s] = (rows[0], rows[1])
    gfi.memo = {}


def run_case(microcode, grid_byte, eps, c0, c1, sweeps, spread, seed, eco=False, momentum_scale=1.0):
    """Runs the sweeps and the double-precision check; returns files' content and error figures."""
    rng = np.random.default_rng(seed)
    eps_q = quantize(eps, 22, 24)
    c0_q = quantize(c0, 20, 24)
    c1_q = quantize(c1, 20, 24)
    gfi = GFI(microcode, grid_byte, eps_q, c0_q, c1_q, eco=eco)
    initial_links(gfi, rng, spread)
    result = {"links_in": gfi.link_words(), "moms_in": [], "stream_out": [], "links_after": [],
              "params": (grid_byte, eps_q, c0_q, c1_q), "errors": []}
    last_force = {}
    for kind, par in sweeps:
        if kind == 1 and par in last_force:
            momenta = last_force[par]
        else:
            momenta = [[[random_momentum(rng, momentum_scale) for n in range(64)] for p in range(PARTITIONS)]
                       for g in range(4)]
        reference = Reference(gfi)
        before = [[list(gfi.banks[p][mu]) for mu in range(4)] for p in range(PARTITIONS)]
        beats_in = []
        for g in range(4):
            sites = group_sites(g, par)
            for p in range(PARTITIONS):
                for n in range(64):
                    beats_in.append(momentum_beat(p, n & 3, sites[n >> 2], momenta[g][p][n]))
        out = gfi.sweep(kind, par, momenta)
        result["moms_in"].append(beats_in)
        result["stream_out"].append([beat for g in out for pbeats in g for beat in pbeats])
        result["links_after"].append(gfi.link_words())
        errors = compare(gfi, reference, kind, par, momenta, eps_q, c0_q, c1_q, before)
        errors["sweep"] = (kind, par)
        result["errors"].append(errors)
        if kind == 0:
            stage = [[[None] * 64 for p in range(PARTITIONS)] for g in range(4)]
            for g in range(4):
                for p in range(PARTITIONS):
                    for n in range(64):
                        stage[g][p][n] = unpack_momentum_payload(out[g][p][n])
            last_force[par] = stage
    result["gfi"] = gfi
    return result


def compare(gfi, reference, kind, par, momenta, eps_q, c0_q, c1_q, before):
    eps = eps_q / 2.0 ** 22
    c0 = c0_q / 2.0 ** 20
    c1 = c1_q / 2.0 ** 20
    worst = 0.0
    worst_unitarity = 0.0
    worst_reference_unitarity = 0.0
    for g in range(4):
        sites = group_sites(g, par)
        for p in range(PARTITIONS):
            stage_after = None
            for n in range(64):
                mu = n & 3
                s = sites[n >> 2]
                x = gfi.grid.global_coords(p, site_coords(s))
                pm = momentum_matrix(momenta[g][p][n])
                if kind == 0:
                    expected = pm - eps * reference.force(mu, x, c0, c1)
                    got = gfi_momentum(gfi, p, g, n, par)
                    diff = np.abs(np.array(momentum_reals(expected)) - np.array(got))
                    worst = max(worst, float(diff.max()))
                else:
                    u = reference.links[(mu, x)]
                    expected = reunitarize(taylor_exp(eps * pm) @ u)
                    row0, row1 = gfi.banks[p][mu][s]
                    r0 = np.array([complex(a, b) for a, b in row0]) / 65536.0
                    r1 = np.array([complex(a, b) for a, b in row1]) / 65536.0
                    diff = max(np.abs(np.array([r0.real - expected[0].real, r0.imag - expected[0].imag,
                                                r1.real - expected[1].real, r1.imag - expected[1].imag])).max(),
                               0.0)
                    worst = max(worst, float(diff))
                    got = rebuild(r0, r1)
                    worst_unitarity = max(worst_unitarity, float(np.abs(got @ got.conj().T - np.eye(3)).max()))
                    eq = np.round(expected * 65536) / 65536
                    eq = rebuild(eq[0], eq[1])
                    worst_reference_unitarity = max(worst_reference_unitarity,
                                                    float(np.abs(eq @ eq.conj().T - np.eye(3)).max()))
    return {"max_error": worst, "unitarity": worst_unitarity, "rounded_reference_unitarity": worst_reference_unitarity}


def gfi_momentum(gfi, p, g, n, par):
    return [v / 2.0 ** 20 for v in gfi.last_stage[(g, p)][n]]
