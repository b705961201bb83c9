WINDOW = (4, 4, 4, 2)
PARTITIONS = 8
SITES = 128


def site_index(c):
    return c[0] + 4 * c[1] + 16 * c[2] + 64 * c[3]


def site_coords(s):
    return (s & 3, (s >> 2) & 3, (s >> 4) & 3, (s >> 6) & 1)


def parity(c):
    return (c[0] + c[1] + c[2] + c[3]) & 1


class Grid:
    def __init__(self, grid_byte):
        self.grid_byte = grid_byte
        self.bits = tuple((grid_byte >> (2 * d)) & 3 for d in range(4))
        if sum(self.bits) != 3:
            raise ValueError("grid bits must add to 3")
        self.extent = tuple(1 << b for b in self.bits)
        self.size = tuple(WINDOW[d] * self.extent[d] for d in range(4))

    def partition_coords(self, p):
        coords = []
        shift = 0
        for d in range(4):
            coords.append((p >> shift) & (self.extent[d] - 1))
            shift += self.bits[d]
        return tuple(coords)

    def partition_id(self, coords):
        p = 0
        shift = 0
        for d in range(4):
            p |= coords[d] << shift
            shift += self.bits[d]
        return p

    def global_coords(self, p, c):
        pc = self.partition_coords(p)
        return tuple(WINDOW[d] * pc[d] + c[d] for d in range(4))

    def owner(self, g):
        g = tuple(g[d] % self.size[d] for d in range(4))
        pc = tuple(g[d] // WINDOW[d] for d in range(4))
        local = tuple(g[d] % WINDOW[d] for d in range(4))
        return self.partition_id(pc), site_index(local)

    def resolve(self, p, c, ref):
        g = list(self.global_coords(p, c))
        for d, n in ref.offsets:
            g[d] += n
        owner, s = self.owner(g)
        return owner, ref.dir, s


def group_rank_coords(rank, group, par):
    dt = (rank >> 3) & 1
    z = (rank >> 1) & 3
    dy = rank & 1
    dx = par ^ dy ^ (z & 1) ^ dt
    gx = group & 1
    gy = group >> 1
    return (2 * gx + dx, 2 * gy + dy, z, dt)


def group_sites(group, par):
    return [site_index(group_rank_coords(k, group, par)) for k in range(16)]
