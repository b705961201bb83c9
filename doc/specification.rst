=========================
Yachats-GFI Specification
=========================

Yachats-GFI is the gauge force and link integrator of the lattice QCD HMC accelerator. It sums the plaquette and
rectangle staples of each link of a local lattice, projects the gauge force, updates the link momenta and moves
the links by the exponential of their momenta. The host draws the momenta and keeps the Metropolis test.

Eight identical partitions (module ``gfi_partition``, instances ``u_partition_0`` to ``u_partition_7``) each own a
window of 4x4x4x2 sites and work on one checkerboard parity at a time. The top (``gfi_top``) contains the AHB-Lite
register slave, the sweep sequencer, an eight-port halo crossbar and the stream distribution. The design is
implemented on ASAP7 at 1.1 GHz (``core_clk``, 0.909 ns) at the slow corner (SS, 0.63 V, 100 C), with hold also
met at the fast corner. The register slave runs on ``fabric_clk`` (2.0 ns), which is asynchronous to
``core_clk``.

Ports, beat formats, registers and ordering rules are given in Yachats-GFI Interface.


Lattice and partitions
======================

A window site has coordinates x, y and z in 0 to 3 and t in 0 to 1, and the site index is s = x + 4y + 16z + 64t.
The parity of a site is (x + y + z + t) mod 2. Window origins are even in every coordinate, so the local parity of
a site equals its global parity.

The eight windows form a grid with extents 2^gx, 2^gy, 2^gz and 2^gt, where gx + gy + gz + gt = 3 (register
GRID). Partition p takes its grid coordinates from the bits of p, with x in the lowest gx bits, followed by y, z
and t. The global lattice has 4·2^gx x 4·2^gy x 4·2^gz x 2·2^gt sites and periodic boundaries. After reset GRID
selects gx = 1, gy = 1, gz = 0 and gt = 1, which gives a global lattice of 8x8x4x4.

A link U_mu(x) is held by the partition whose window contains x. A staple reaches at most two sites from x in
any direction, so a link that a staple needs can belong to a neighbouring partition, to a partition two grid
steps away, or to the partition itself after wrapping where a grid extent is 1 or 2. A link held by another
partition is a halo link and is fetched over the crossbar.


Function
========

Staple sum
----------

For a link U_mu(x) the staple sum is

    V = c0 · (sum of the 6 plaquette staples) + c1 · (sum of the 18 rectangle staples),

oriented so that the part of the action that contains U_mu(x) is -Re tr(U_mu(x) V). The host folds the coupling
beta into the coefficients C0 and C1. Each staple is the path from x + mu back to x that closes the loop started
by U_mu(x). With ``U_-nu(y) = U_nu^dagger(y-nu)``, the staples for each nu other than mu are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - staple
     - product
   * - plaquette, up
     - U_nu(x+mu) U_mu^dagger(x+nu) U_nu^dagger(x)
   * - plaquette, down
     - U_nu^dagger(x+mu-nu) U_mu^dagger(x-nu) U_nu(x-nu)
   * - rectangle long in nu, up
     - U_nu(x+mu) U_nu(x+mu+nu) U_mu^dagger(x+2nu) U_nu^dagger(x+nu) U_nu^dagger(x)
   * - rectangle long in nu, down
     - U_nu^dagger(x+mu-nu) U_nu^dagger(x+mu-2nu) U_mu^dagger(x-2nu) U_nu(x-2nu) U_nu(x-nu)
   * - rectangle ahead in mu, up
     - U_mu(x+mu) U_nu(x+2mu) U_mu^dagger(x+mu+nu) U_mu^dagger(x+nu) U_nu^dagger(x)
   * - rectangle ahead in mu, down
     - U_mu(x+mu) U_nu^dagger(x+2mu-nu) U_mu^dagger(x+mu-nu) U_mu^dagger(x-nu) U_nu(x-nu)
   * - rectangle behind in mu, up
     - U_nu(x+mu) U_mu^dagger(x+nu) U_mu^dagger(x-mu+nu) U_nu^dagger(x-mu) U_mu(x-mu)
   * - rectangle behind in mu, down
     - U_nu^dagger(x+mu-nu) U_mu^dagger(x-nu) U_mu^dagger(x-mu-nu) U_nu(x-mu-nu) U_mu(x-mu)

Each product is truncated to 24 bits, so the bit pattern of V depends on how the engine program groups the
products (shared plane products, staples summed before a multiplication). The reference model runs the same
program.

Force and momentum update
-------------------------

The force on U_mu(x) is F = TA(X) with X = U_mu(x) V and

    TA(X) = (X - X^dagger)/2 - tr(X - X^dagger)/6 · 1.

A force sweep replaces the momentum of each link of one parity by P' = P - EPS · F. The momentum is traceless
and anti-Hermitian and is stored as eight reals (Im P00, Im P11 and the complex P01, P02, P12).

Link update
-----------

An update sweep replaces each link of one parity by

    U' = R(exp(EPS · P) U),

where P is the momentum streamed in for that sweep. The exponential is the Taylor polynomial of sixth order,
evaluated by Horner's rule. Because R removes any positive factor, the program uses integer coefficients in place
of 1/k:

    W7 = 1,  W_k = c_k · 1 + A W_(k+1)  with c_6..c_1 = 6, 30, 120, 360, 720, 720,

which gives W1 = 720 · (1 + A + A^2/2 + ... + A^6/720) for A = EPS · P. Only rows 0 and 1 of W1 U are formed.

The reunitarization R normalizes row 0, removes from row 1 its component along row 0 and normalizes row 1. Row 2
is not stored. It is rebuilt from the stored rows as the complex conjugate of the cross product of row 0 and
row 1. The reciprocal square root for each normalization starts from a 64-entry seed table and takes two Newton
steps, y := 1.5 y - (x y)(y y)/2.

The updated rows are converted from the internal 24-bit format to the stored 18-bit format. In the base revision
the conversion truncates (arithmetic shift right by 6, that is, floor). The ECO revision rounds to nearest, ties
to even (section Functional ECO). Nothing else differs between the revisions.


Memories
========

Each partition has seven macros, 56 in the design. Each macro is instantiated through a wrapper (``sram_256x128``,
``sram_64x256``) with read data one cycle after the enable.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - instance
     - macro
     - contents
   * - ``link_bank_0`` to ``link_bank_3``
     - ``fakeram_256x128``
     - bank mu holds U_mu of the 128 sites, word 2s row 0 and word 2s+1 row 1 of site s
   * - ``staple_cache_0``, ``staple_cache_1``
     - ``fakeram7_64x256``
     - 64 words of 3x3 products and partial staple sums, real parts in cache 0 and imaginary parts in cache 1
   * - ``momentum_stage``
     - ``fakeram7_64x256``
     - 64 momenta of the current group, word n holds slot n

Word formats:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - memory
     - bits
   * - link bank row word
     - [17:0] Re U(r,0), [35:18] Im U(r,0), [53:36] Re U(r,1), [71:54] Im U(r,1), [89:72] Re U(r,2),
       [107:90] Im U(r,2), [127:108] written 0 and ignored on read
   * - momentum word
     - real k in [24k+23:24k], k = 0 Im P00, 1 Im P11, 2 Re P01, 3 Im P01, 4 Re P02, 5 Im P02, 6 Re P12,
       7 Im P12, [255:192] unused
   * - staple cache word
     - element (i,j) of a 3x3 product in [24(3i+j)+23 : 24(3i+j)], [255:216] written 0

The other momentum entries follow from P being traceless and anti-Hermitian: P22 = -i (Im P00 + Im P11),
P10 = -conj(P01), P20 = -conj(P02) and P21 = -conj(P12).

The project keeps its own behavioural models of both macros (plain write, registered read, read data held on a
write cycle and while the enable is low). Figures that rest on a macro's Liberty or abstract are estimates,
because the macro views are typical-only abstracts.


Number formats
==============

QI.F denotes a two's-complement number with I integer bits, the sign included, and F fraction bits.

Stored and interface formats
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - quantity
     - format
     - range
   * - stored link real
     - Q2.16
     - [-2, 2), step 1.5e-5
   * - momentum real
     - Q4.20
     - [-8, 8), step 9.5e-7
   * - EPS
     - Q2.22
     - [-2, 2), step 2.4e-7
   * - C0, C1
     - Q4.20
     - [-8, 8), step 9.5e-7

The entries of an SU(3) matrix have magnitude at most 1, so a link real lies in [-1, 1]. One integer bit above the
sign holds +1 exactly and leaves room for the small error of the normalization. The momentum, EPS and coefficient
formats are set by the host interface. Momentum arithmetic wraps at 24 bits, so the host keeps the momentum entries
within ±8 after each force sweep through its choice of EPS and trajectory length.

The staple sum bounds the internal formats. Each staple is a product of SU(3) matrices and is therefore in SU(3),
and so is U times a staple. The entries of V and of X = U V are thus bounded by

    6|c0| + 18|c1| < 6·8 + 18·8 = 192 < 2^8,

which needs eight integer bits and the sign, so V, X and the weighted partial sums of staples are held in Q9.15.

Engine internal formats
-----------------------

The engine works on 24-bit values throughout. A product of operands with F1 and F2 fraction bits has F1 + F2
fraction bits, and the program shifts each product to the destination format (shift = F1 + F2 - Fout).

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - quantity
     - format
     - reason
   * - loaded link, rows 0 and 1
     - Q2.22
     - stored value shifted left by 6, exact
   * - rebuilt row 2, two-link and longer products
     - Q2.22
     - entries of a unitary matrix, at most 1
   * - sum of the two four-link paths of a quadrant
     - Q3.21
     - at most 2
   * - sum of the six rectangle prefixes behind the link
     - Q4.20
     - at most 6
   * - quadrant sum M = c0 Q + c1 (R1 + R2)
     - Q9.15
     - below abs(c0) + 2 abs(c1) <= 24
   * - V, X = U V
     - Q9.15
     - bound 192 derived above
   * - EPS/3 (force sweeps)
     - Q2.22
     - below 2/3
   * - momentum, expanded into a 3x3 register
     - Q4.20
     - interface format
   * - exponent A = EPS · P
     - Q2.22
     - valid while the spectral norm of A is at most 0.5
   * - Horner terms W6, W5, W4
     - Q5.19, Q7.17, Q9.15
     - entries below 1.65 c_k
   * - Horner terms W3, W2, W1
     - Q11.13, Q12.12, Q12.12
     - entries below 1.65 c_k
   * - W1 U (rows 0 and 1) before normalization
     - Q2.22
     - rows at 720/1024 of unit length, norm squared near 0.494
   * - scalars x, y, x y, d
     - Q2.22
     - x near 0.494, y near 1.42
   * - scalar y y
     - Q3.21
     - near 2.02

W_k / c_k is a polynomial in A whose coefficients are at most those of the exponential series, so its entries are
bounded by exp(0.5) = 1.65 while the spectral norm of A is at most 0.5. This bound sets the format of each Horner
term. The force step scales X (Q9.15) by EPS (Q2.22) into a product with 37 fraction bits and shifts it by 17 into
the momentum format.

The rebuilt row 2 of a loaded link is exact before its final shift. For j = 0, 1, 2 with k = (j+1) mod 3 and
l = (j+2) mod 3, the product t = r0[k] r1[l] - r0[l] r1[k] of the stored 18-bit rows has 32 fraction bits, and
row 2 is Re = floor(Re t / 2^10), Im = floor(-Im t / 2^10).

The seed table has 64 entries indexed by bits [21:16] of x (Q2.22). Entry i holds
round(2^22 / sqrt((i + 0.5)/64)), limited to 2^23 - 1. Near x = 0.494 the seed is within 0.8% of the reciprocal
square root, and two Newton steps bring the relative error below 2^-25.


Compute engine
==============

The compute engine of a partition is a microcoded, in-order machine. A program in a generated ROM
(``microcode_rom``) runs once for each of the 16 sites of a group. One site iteration covers the four links
U_0 to U_3 of the site, so plane products can be shared between directions. The force program starts at address
0 and the update program at address 512. The ROM also holds the link lists of both programs, the site order and
16 constants. The ROM contents come from the microcode generator of the reference model, which runs the same
program with the same issue rules and is the reference for cycle counts.

The engine state is eight matrix registers M0 to M7 (3x3 complex, 24-bit parts), six complex scalar registers Z0
to Z5, a four-entry link FIFO and the write-data register beside the link banks. A link prefetcher walks the link
list ahead of the program and issues a local read or a halo request for each entry. A row-rebuild unit with its own
multipliers forms row 2 of each arriving link, so loaded links reach the program with all three rows.

Lane arithmetic
---------------

The complex multiply-accumulate lane (``cmac_lane``, LANES copies) takes per cycle two complex operands a and b,
optional conjugation of each, a negate flag, a clear flag and a shift s from 0 to 31:

    p = a' · b' (exact), term = p >>> s (floor, low 24 bits), acc = (clear ? 0 : acc) ± term (24-bit wrap).

A term passes two operand stages, three multiply stages and the accumulator, and is written one cycle later. The
first operand stage registers the element, scalar and constant selects and the link slot, and the second reads the
register file, the scalar, the constant or the link. An element whose last term issues in cycle t can be read by an
instruction that issues in cycle t + 7. The write stage either sets the destination, adds to it, or sets it and adds
a scalar on the diagonal.

Instructions
------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - op
     - function
   * - MUL
     - 3x3 complex product of two registers, or of a register and the head of the link FIFO, either operand
       optionally adjoint, all rows or rows 0 and 1
   * - SCL
     - register times a complex scalar
   * - RB3
     - row 2 of a register from its rows 0 and 1 (conjugate cross product)
   * - ROW
     - one row times a scalar, set or added into a row
   * - DOT
     - Hermitian inner product of two rows into a scalar register
   * - SMAC
     - one or two scalar products into a scalar register (Newton steps)
   * - TAU
     - force projection: adds -EPS · TA(X) into the expanded momentum
   * - LDL
     - moves the head of the link FIFO into a register
   * - CLD, CST
     - staple cache read and write
   * - MLD, MST
     - momentum read (expanded to 3x3) and write (packed to eight reals)
   * - WB
     - converts rows 0 and 1 of a register to 18 bits and writes them to bank mu
   * - SEED
     - seed table lookup
   * - LOOP, END
     - next site iteration, end of group

Lane instructions hold the lane for the following numbers of cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - instruction
     - LANES = 1
     - LANES = 2
   * - MUL, 9 or 6 elements
     - 27 or 18
     - 15 or 9
   * - SCL, 9 or 6 elements
     - 9 or 6
     - 5 or 3
   * - RB3
     - 6
     - 4
   * - ROW
     - 3
     - 2
   * - DOT
     - 3
     - 3
   * - SMAC
     - 1 or 2
     - 1 or 2
   * - TAU
     - 12
     - 7

While a lane instruction runs, later moves issue in order at one a cycle. An instruction waits for the registers
it reads, and a move waits until no earlier lane instruction still reads its destination.

Staple schedule
---------------

The force program forms every staple sum as sums before a multiplication by the last link of the paths.

- For each of the six planes (mu, nu) the site computes its up quadrant once: the plane product
  Q = U_nu(x+mu) U_mu^dagger(x+nu), the rectangle long in nu,
  R1 = U_nu(x+mu) U_nu(x+mu+nu) U_mu^dagger(x+2nu) U_nu^dagger(x+nu), the rectangle ahead,
  R2 = U_mu(x+mu) U_nu(x+2mu) U_mu^dagger(x+mu+nu) U_mu^dagger(x+nu), and M = c0 Q + c1 (R1 + R2). The link
  U_mu(x) takes M U_nu^dagger(x), and U_nu(x) takes M^dagger U_mu^dagger(x), because R1 of one direction is the
  adjoint of R2 of the other. This halves the up-quadrant work.
- The down quadrant of each link and each nu uses the same three paths with nu reversed, summed with c0 and c1 and
  multiplied by U_nu(x-nu).
- The six rectangles behind a link all end in U_mu(x-mu), so they are summed and multiplied once. The up ones reuse
  the cached plane product and the cached down plaquette prefix of the other direction.
- The link is then multiplied in (X = U V), and TAU updates the momentum.

Products of unitary matrices are kept as two rows (18 multiply-accumulates), and RB3 rebuilds the third row on the
lane only where a full matrix is needed. Loaded links get their third row from the row-rebuild unit. The staple
cache holds 24 words per site (the plane products, the quadrant sums and the twelve down plaquette prefixes).
Products shared between different sites would save about 5 cycles a link and are not used. The update program
handles two links at a time, so that independent chains fill each other's pipeline drains.

The matrix and scalar registers are not cleared between groups, and the program writes every register before it
reads it in the same group.

Write-back
----------

WB converts four reals per cycle in three cycles: Re and Im of elements (0,0) and (0,1), then (0,2) and (1,0),
then (1,1) and (1,2). Row 0 goes to word 2s and row 1 to word 2s+1 of bank mu. The conversion keeps the low 18
bits of v >>> 6 in the base revision and of round-half-even(v / 64) in the ECO revision.


Sweep schedule
==============

The work is organized in sweeps. A sweep covers the 256 links of one parity in every window and is either a
force sweep or an update sweep. The host starts a sweep with a START write, and the sequencer runs the four groups
g = 0 to 3 in order.

Group g = 2j + i contains the sites with x in {2i, 2i+1}, y in {2j, 2j+1}, any z and t, and the sweep parity: 16
sites and 64 links. The momentum slot of link mu at the site of rank k (0 to 15, ascending s among the 16 sites) is
n = 4k + mu. The site of rank k has t = k[3], z = k[2:1], y = 2j + k[0] and x = 2i + dx with
dx = parity xor k[0] xor k[1] xor k[3].

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - phase
     - force sweep
     - update sweep
   * - LOAD
     - 64 momenta stream into the momentum stage
     - 64 momenta stream into the momentum stage
   * - COMPUTE
     - P' = P - EPS · F for the 64 links, written to the momentum stage, links only read, halo requests issued
     - U' for the 64 links, written to the link banks, no halo request
   * - DRAIN
     - the 64 P' stream out in slot order
     - the 64 updated links are read back from the banks and stream out in slot order
   * - DONE
     - waits for the barrier
     - waits for the barrier

The sequencer starts group g+1 only when all eight partitions are DONE with group g, and a sweep ends only when all
eight are DONE with group 3. Commands reach the partitions and their done flags return through the sequencer stages
(section Sequencer stages), so the partitions of different columns start a group up to three cycles apart. Inside a
group the engine visits the sites in the order of its program, which need not follow the slot order.

An HMC step is run as a force sweep of each parity followed by an update sweep of each parity, with the host
choosing EPS for each sweep, so the half steps at the ends of a leapfrog trajectory are host choices. The host
streams the beats of all eight partitions for group g before any beat of group g+1 and drains the output stream.

Independence from halo timing
-----------------------------

No link is written during a force sweep, and no halo request is made during an update sweep. A sweep ends only
after every partition has finished, so an update sweep cannot start while another partition still reads halo links
of a force sweep. The force on a link therefore depends only on the links at the start of the sweep, and the update
of a link only on its own value and momentum. Halo contention and response order change only the cycle count, so
the results can be compared bit for bit with the reference model.

Because every momentum of a step is computed from one set of links, the step is a composition of pure momentum
updates and pure link updates, as the leapfrog integrator requires for reversibility. In an order that fused the
two phases within each group, the force on the links of group g+1 would use links already moved in group g.

Staple cache validity
---------------------

The staple cache holds products built during the current force sweep only. Each sweep starts with the cache
treated as empty, and the program writes each cache word before it reads it in the same sweep. Since no
link changes during a force sweep, a cached product always matches the links it was built from.

Cycle budget per link
---------------------

The requirement is at most 1,600 core cycles per link at one lane, halo waits included, and 1,600/LANES in
general. The count per link is the cycles of one force group plus one update group, divided by 64. A
straightforward schedule was estimated at about 1,720 cycles a link before halo waits, so the schedule above was
designed in the reference model with the real cache, local reads of 4 cycles and an 11-cycle halo, against a gate
of 1,550 cycles.

Lane work per site at one lane, from the generated programs:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - instruction
     - count
     - cycles
   * - MUL, two rows, link operand
     - 120
     - 2,160
   * - MUL, full, link operand
     - 58
     - 1,566
   * - MUL, full, register operands
     - 16
     - 432
   * - RB3
     - 66
     - 396
   * - SCL
     - 40
     - 360
   * - TAU
     - 4
     - 48
   * - force program (448 instructions, 230 link loads)
     -
     - 4,962
   * - update program (124 instructions)
     -
     - 788

Cycles of the slowest group over all partitions, groups and both parities, from the reference model
(``model/run_model.py``), which leaves out the halo server's bank reads:

.. list-table::
   :header-rows: 1
   :widths: 10 30 16 16 14 14

   * - LANES
     - grid, halo
     - force group
     - update group
     - per link
     - times LANES
   * - 1
     - 0x45, no halo wait
     - 80,708
     - 15,618
     - 1,505.1
     - 1,505.1
   * - 1
     - 0x45, 11-cycle halo
     - 80,748
     - 15,618
     - 1,505.7
     - 1,505.7
   * - 1
     - 0xc0, 11-cycle halo
     - 80,740
     - 15,618
     - 1,505.6
     - 1,505.6
   * - 2
     - 0x45, no halo wait
     - 45,335
     - 10,850
     - 877.9
     - 1,755.8
   * - 2
     - 0x45, 11-cycle halo
     - 45,812
     - 10,850
     - 885.3
     - 1,770.7

At one lane the engine needs 1,506 cycles a link, and the four-entry prefetch hides the halo latency almost
completely (40 cycles per force group). Two lanes miss the scaled requirement of 800 cycles, because the
exponential and Newton chains are bound by latency and a full product takes 15 cycles instead of 13.5. LANES is
therefore 1.

The figure that the testbenches report (``FIGURE link_cycles``) also contains the stream phases, which do not
overlap the computation. Loading and draining a group through the shared stream takes about 512 cycles each, about
32 cycles a link for a force and an update group, so the measured figure is estimated near 1,538 cycles.

Accuracy
--------

The reference model also contains a double-precision reference that builds each staple directly from its path in
the global lattice and uses the textbook Taylor series and Gram-Schmidt reunitarization. For random SU(3) links,
Luescher-Weisz coefficients at beta = 6 (C0 = 3.333, C1 = -0.1667), EPS = 0.05 and unit Gaussian momenta, the
fixed-point results of one sample of links and momenta differ from it as follows. The table gives the largest
errors of that sample, not bounds. Under the same conditions 119 other samples gave force errors up to 4.7e-5 and
unitarity errors up to 9.3e-5.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - sweep
     - figure
     - value
   * - force, parity 0 and 1
     - largest error of a P' real
     - 3.8e-5
   * - update, parity 0
     - largest error of a U' real
     - 1.8e-5
   * - update, parity 0
     - largest entry of U U^dagger - 1, stored link
     - 8.0e-5

The force error comes from the roundings of the Q9.15 staple sum, about twenty of 3e-5 scaled by EPS. The update
error is dominated by the final truncation to 18 bits. The double-precision result rounded to 18 bits has a
unitarity error of 4.0e-5.

Partition floorplan
===================

The partition outline is a rectangle with an aspect ratio of 1.4:1, sized for a starting utilization of 52%
counted as standard-cell area (scan flops included) plus macro area over the core area.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.00
     - 5,617.9
   * - ``fakeram7_64x256``
     - 3
     - 33.25 x 46.80
     - 4,668.3
   * - total
     - 7
     -
     - 10,286.2

The outline is derived from the synthesized netlist (``flow/scripts/size_core.tcl``), counting every flop at the
size of its scan twin. The plan's 24,000 cells would have taken about 3,700 um2 and a core of about 194 x 139 um.
The full engine synthesizes to about 68,000 logic cells (68,033 at commit 1f96096), and the synthesis from which
run P2's outline was derived gave 10,269 um2 of cells, so the core area is
(10,286 + 10,269) / 0.52 = 39,530 um2, and at 1.4:1 the core is 235.3 x 168.2 um inside a die of
237.978 x 170.910 um. The outline joins the locked limits when the RTL is frozen.

The long north edge faces the spine in the lower row (orientation R0) and carries every port, on M5. The clock pin
is at the middle of the edge. The stream, sequencer and reset ports lie west of it, near the momentum stage, and
the halo and scan ports east of it, near the link banks. No pin is placed above a macro that reaches the north rows,
so that each port register can stand below its pin. Signals and supplies of the partition use M1 to M6.

Each data port of a partition meets a spine register of the top in the same cycle. Of the 909 ps cycle the top
keeps 500 ps for the spine wire and its register, and the partition keeps the rest, less the clock uncertainty,
for its port logic.

Every macro has its pins on one vertical edge (M4), the west edge in R0. Each macro is placed so that its pin
edge faces logic, never another macro or the outline, and flush with the core edge so that no short row is left
without taps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - instance
     - orientation
     - place
   * - ``link_bank_0``
     - MY
     - south edge, west end of the bank cluster, pins east into the first write-back bay
   * - ``link_bank_1``
     - R0
     - south edge, pins west into the first write-back bay
   * - ``link_bank_2``
     - MY
     - south edge, back to back with ``link_bank_1``, pins east into the second write-back bay
   * - ``link_bank_3``
     - R0
     - south-east corner, pins west into the second write-back bay
   * - ``staple_cache_0``
     - MY
     - south-west corner, pins east toward the lane
   * - ``momentum_stage``
     - MY
     - west edge above ``staple_cache_0``, nearer the stream ports, pins east
   * - ``staple_cache_1``
     - R0
     - north-east corner above the bank cluster, pins west toward the lane

The four link banks form one cluster because the write-back unit, the local link reads and the halo server all
reach every bank. The cluster stands in the south-east, below the halo ports. Each write-back bay is 18 um wide.
Along the south edge staple cache 0 and the banks take 100 um, and with the two bays 136 um. The lane, the matrix
registers and the engine control fill the remaining 55 um between staple cache 0 and the bank cluster, and the band
above the banks.

The fakeram inputs need about 50 ps of hold at every corner, roughly five buffers on each of about 1,120 used
inputs. A placed partition is therefore budgeted near 30,000 cells. A strip 4 um wide beside each macro pin edge,
outside the 1.08 um macro halo, is held at 30% placement density for these buffers. Separately, a region in the
middle of each write-back bay beside the write-data registers is held at 40% so that the rounding ECO (about 140
gates) can be placed there. That region stays held through every later stage of the layout. The register file's
densest bins (x 50 to 110, y 125 to 150 um) are held at 30% during global placement alone, because the resize step
and the tree stage add about as much cell area there again.

Stream distribution
===================

The stream distribution (``stream_dist``) carries the 256-bit beats between the west port and the partitions
along the spine, with one input stage and one output node in each column k, which serve partitions k and k+4.
Every stage and node holds two beats, so each hop passes one beat a cycle for as long as the hop after it takes
beats. An input stage is a two-entry queue: a beat is written into the free entry and read from the head entry,
which drives the partitions and the next stage. An input stage returns its registered full state as the ready to
the stage before it. An output node is a skid buffer, with a main register that drives the next hop and a skid
register that takes a beat arriving while the main register is held. It takes the beat of node k+1 by its own
grant, which it forms from registered valid flags and its registered skid state. No ready or grant path therefore
spans more than one hop. The data registers load through clock gates.

A partition's ``stream_in_ready`` depends on the header of the beat that it is offered. The clock gates of an input
stage are therefore opened by the accept of a beat alone, which depends only on registered state and, at stage 0,
on ``stream_in_valid``. The take by a partition changes only the head pointer and the entry flags. A gate enable
that waited for the take would run from the head register through the partition and back to the gate in one
cycle. The head entry drives three destinations (partition k, partition k+4 and the next stage), and each has a
select of its own, driven by a copy of the head pointer that toggles with it. The partition reads the kind and
site fields (bits 255:254 and 248:242) of the offered beat in that cycle, so within each partition's select
bits 255:242 have a pointer copy apart from the rest of the beat. The head pointer itself selects the route and
the beat for the next stage.

Input stage k decodes the partition field of the beat it receives. It offers a beat for partition k or k+4 to that
partition and passes every other beat to stage k+1. Output node k merges partitions k and k+4 with the main
register of node k+1, and node k-1 (the port, for node 0) reads its main register directly. Under full load node k
grants each of its partitions once and then node k+1 once for every partition east of it, so every partition gets
one beat in eight.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path, with every hop empty
     - registers
     - latency in core cycles
   * - ``stream_in`` to partition k or k+4
     - input stages 0 to k
     - k + 1
   * - partition k or k+4 to ``stream_out``
     - output nodes k to 0
     - k + 1

The spine holds 16 beat registers (4,096 data flops). ``stream_in_ready`` is the inverse of the full state of input
stage 0, held low while the core-reset flag is set (section Resets). ``stream_out_valid`` and ``stream_out_data``
come from the main register of output node 0.


Sequencer stages
================

The sequencer and the shadow configuration stand at the west end of the spine, up to 900 um from the partition
pins of column 3. Their outputs and the synchronized core reset reach the partitions through a chain of four
register stages (``sequencer_stages``), one in each column k, which serves partitions k and k+4. Stage 0 registers
the sequencer's outputs and the reset synchronizer, and stage k registers the outputs of stage k-1, so no hop is
longer than one column pitch (248.4 um). Column k therefore sees each output and the reset k+1 cycles after they
leave the sequencer, and both partitions of a column see them in the same cycle.

The done flags and drop pulses return along the same stages. Stage k registers ``seq_group_done`` and ``seq_drop``
of its two partitions together with the flags that stage k+1 returns, and stage 0 hands all eight to the sequencer
and to the drop counter.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - registers
     - cycles, column k
   * - ``seq_grid``, ``seq_eps``, ``seq_c0``, ``seq_c1``, ``seq_sweep_active``, ``seq_cmd_*`` from the sequencer
       to partitions k and k+4
     - stages 0 to k
     - k + 1
   * - partition reset from the reset synchronizer
     - stages 0 to k
     - k + 1
   * - ``seq_group_done`` and ``seq_drop`` of partitions k and k+4 to the sequencer and the drop counter
     - stages k to 0
     - k + 1

Because every output takes the same path to a column, the order of configuration, sweep state and commands at a
partition is the one that the sequencer produced. A partition's done flag falls in the cycle after its command and
reaches the sequencer low up to nine cycles after the command left it. The sequencer counts a flag toward the
barrier only after it has seen it low following the command, so the flags of the previous group cannot end a
group. The stages add at most seven cycles to a group, less than 0.25 cycles a link in the testbench figure.

A stream beat and the sweep state travel to column k in the same number of cycles, so a momentum beat taken from
``stream_in`` in or after the first cycle in which the sequencer's sweep state is high is held at its partition
until the command, never dropped. The START answer reaches the host at least two ``fabric_clk`` cycles after that
cycle.


Top floorplan
=============

Two rows of four partitions face a central spine. The lower row holds ``u_partition_0`` to ``u_partition_3`` from
west to east in orientation R0, and the upper row holds ``u_partition_4`` to ``u_partition_7`` mirrored about the
x axis (MX), so that partitions k and k+4 face each other across the spine in column k. Partitions in a row are
10 um apart (at most 12 um).

The spine carries the halo crossbar at its centre, one stream stage and one sequencer stage per column, and the
sequencer, the register slave and the clock-domain crossing at its west end. Its height is set by the wires that
cross it at the crossbar:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - wires crossing the centre of the spine
     - count
   * - halo ports of four partitions (4 x 301)
     - 1,204
   * - stream in and out (2 x 258)
     - 516
   * - scan of four partitions (4 x 32)
     - 128
   * - sequencer outputs and done and drop of four partitions
     - 94
   * - total
     - 1,942

The long horizontal wires use M4 (pitch 0.048 um) and M6 (pitch 0.064 um), 36.4 tracks per um together. At 65%
track use the spine needs 1,942 / (0.65 · 36.4) = 82 um, and it is made 86.4 um high. With the plan's partition of
194 x 139 um the outline would be about 850 x 365 um:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - width
     - um
   * - west column for the stream and AHB-Lite pins
     - 20
   * - four partitions
     - 776
   * - three channels
     - 30
   * - east column for the scan pins
     - 24
   * - total
     - 850

The height is two partitions and the spine, 2 · 139 + 85 = 363 um, about 365 um with the boundary margins. With
the derived partition die of 237.978 x 170.910 um, columns on a 248.4 um pitch (10.422 um channels) and 20.25 um
west and east columns, the same sums give the top die of 1026.378 x 430.920 um that the flow uses (run T2). Top signals use M2 to M7, and M8 and M9 carry supplies.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - edge
     - pins
   * - west
     - ``stream_in_*``, ``stream_out_*``, ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n`` (602 pins)
   * - south, at the centre channel
     - ``core_clk``
   * - east
     - ``scan_enable``, ``test_mode``, ``scan_in[135:0]``, ``scan_out[135:0]`` (274 pins)


Clocking
========

Clock insertion from the ``core_clk`` pin of ``gfi_top`` to any flop or macro clock pin is at most 595 ps at
every corner, and the skew across all partitions is at most 100 ps. The Dirac tiles on both sides share this clock,
and the chip adds no delay in front of the pin to balance them, so the cap covers the whole tree inside the block.

The ``core_clk`` pin sits at the south end of the centre channel. The trunk runs up that channel to the centre of
the spine, where a balanced H-tree feeds the eight partition clock pins and the spine registers. Against a pin on
the west edge this saves about 400 um of trunk.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - insertion budget
     - ps
   * - top trunk and H-tree
     - 300
   * - partition tree
     - 250
   * - reserve
     - 45
   * - total
     - 595

The spine registers (crossbar, stream stages, sequencer and its stages) sit at the root of the H-tree. Their leaf
tree is balanced to the clock latency of the partition, taken from its abstract, so that they are clocked together
with the partition port registers. Clocked from the root they would be 200 to 350 ps early, and every crossbar and
stream hop into a near partition would need hold buffers on about 1,200 bits. The beat registers of the stream
stages and the response registers of the crossbar are clocked through 48 clock gates on that leaf tree.

Inside a partition the macro clock pins hang on the register tree, not on a separate macro tree. A clock gate
whose registers are placed far apart (a matrix element's 48 registers follow their data) is copied before the
tree, one copy for each group of up to 32 registers within 40 um, so that every leaf stays short. The
``fabric_clk`` tree serves only the register slave and the fabric side of the crossing in the west of the spine.
It is asynchronous to ``core_clk`` and is not balanced to it. In scan shift both clocks come from one tester clock
at 10 ns and are timed together.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low, asynchronous at the pins, and may be asserted alone or
together. Each has its own synchronizer with asynchronous assertion and synchronous release. The core reset then
passes along the spine through the sequencer stages, one register in each column, so the reset of each partition
is synchronous and no reset wire spans more than a column pitch. The reset of column k serves partitions k and
k+4 and the stream stage and node of that column. The sequencer, the core side of the clock-domain crossing and
the drop counter take the reset of column 0, and the crossbar that of column 2. The core-reset flag of the register
slave and ``stream_in_ready`` are set with the reset of column 0 and cleared with that of column 3, so no port
reports the core as running while any partition is still in reset. The fabric registers take the synchronized
fabric reset synchronously, at the first ``fabric_clk`` edge after ``fabric_rst_n`` falls, so ``fabric_clk`` must
run during a fabric reset. When ``test_mode`` is high the synchronizers are bypassed and both resets follow their
pins.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - effect
     - not affected
   * - ``core_rst_n``
     - sequencer, crossbar, stream distribution and all partitions return to idle, and a running sweep is
       abandoned. ``stream_in_ready`` and ``stream_out_valid`` are low. The register slave sees CORE_RESET, answers
       START with ERROR and clears a pending START. DROP_COUNT is cleared.
     - fabric registers, transfer registers, macro contents
   * - ``fabric_rst_n``
     - register slave returns to its reset values, ``ahb_hreadyout`` is low, IRQ_ENABLE and the sticky bits are
       cleared. A START in its handshake either has been taken by the core, and its sweep runs, or is dropped.
     - transfer registers, a running sweep and its shadow configuration, DROP_COUNT

The macros are not cleared by any reset. After a core reset during an update sweep the banks hold a mix of old and
updated links, and the host reloads the links before the next sweep.

The reset of column k is asserted at ``core_clk`` edge k+1 after ``core_rst_n`` falls and released at edge k+3 or
k+4 after it rises (two synchronizer stages and k+1 sequencer stages).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - reset
     - asserted at edge
     - released at edge
   * - column 0: partitions 0 and 4, sequencer, clock-domain crossing
     - 1
     - 3 or 4
   * - column 1: partitions 1 and 5
     - 2
     - 4 or 5
   * - column 2: partitions 2 and 6, crossbar
     - 3
     - 5 or 6
   * - column 3: partitions 3 and 7
     - 4
     - 6 or 7
   * - core-reset flag, ``stream_in_ready`` held low
     - 1
     - 6 or 7
   * - ``stream_out_valid`` low
     - 2
     -

A stream beat presented in the first cycle after ``core_rst_n`` rises waits until ``stream_in_ready`` rises. An
AHB-Lite transfer presented in the first cycle after ``fabric_rst_n`` rises is held with wait states until the slave
has left reset and then completes normally.

Reset minimum lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum low time
     - what it must cover
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - two synchronizer and four sequencer stages, the partition reset, and the synchronization of the core-reset
       flag into the fabric domain (about three ``fabric_clk`` cycles, 6.6 core cycles), so that a pending START is
       always answered with ERROR
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles
     - two synchronizer stages and a complete START handshake (about four ``fabric_clk`` cycles), so that a
       handshake in flight at the assertion has settled in the core domain before the fabric side leaves reset

Both lengths are more than twice what they cover. The testbenches apply each reset at its minimum length.


Power grid and IR drop
======================

Each partition has M1 and M2 rails along the standard-cell rows, M5 straps over the macros (whose supply pins are
M4 stripes) and M6 straps, which are the supply pins of the partition. The top adds straps on M7, M8 and M9 and
connects M7 to the M6 pins of the partitions.

Static IR drop is within 2% per rail in total. Because the drops of the levels add, the limit is shared out as
0.5% inside a partition, measured from its M6 pins, and 1.5% at the top, measured from the supply feed points to
the partition pins. The analysis takes each ``fakeram_256x128`` at 3 mW and each ``fakeram7_64x256`` at 2.5 mW,
which is 19.5 mW of macro power per partition and 156 mW in the design.

The top is fed from 96 supply bumps for each net, which stand for the chip's bumps above the block. They lie on a
32 x 6 grid over the outline (cells of about 32 x 72 um), with VDD and VSS alternating along each row and from one
row to the next, so that the bumps of one net are about 64 um apart along a row. Each bump's 16 um pad sits on the
nearest M9 strap of its net. M8 and M9 carry no signals, and their straps are 2 um wide (the layers' widest) with
one pair every 10.8 um.


Scan
====

All flops are scan flops (SDFH, which has only a QN output, so each stage inverts the shifted data), except the
four stages of the two reset synchronizers (``u_reset_sync``). These keep their asynchronous reset, for which ASAP7
has no scan flop, and are on no chain, a known miss of full scan. In ``test_mode`` their outputs are bypassed, so
they drive no logic under test. Every other register with a reset takes it synchronously from the synchronized
reset of its own domain, the register slave and the fabric side of the clock-domain crossing included.

Chains are inserted in layout and stitched by location within one clock domain, so no chain changes clock. Each
partition has 16 chains, all on ``core_clk``. The top has 8 chains, of which chain 7 serves the ``fabric_clk``
domain and chains 0 to 6 the ``core_clk`` domain. No chain ends on the first stage of a synchronizer. A synchronizer
with a reset resets only its output stage, so that no gate stands between its first stage and the other domain's
register and the stitch recognizes that stage. Chains of one clock domain are balanced in length.

The mode ``shift`` runs both clocks at 10 ns from one tester clock, with ``scan_enable`` and ``test_mode`` high. The
test enable of each clock gate is driven by ``scan_enable``, so the gates are open during shift and follow their
functional enables in capture. The scan ports are declared in the RTL. The RTL ties ``scan_out[7:0]`` to 0 and the
top's chains replace these ties in layout.

Each partition chain reaches its ``scan_out`` pin through one register of the top (``scan_retime``, clocked by
``core_clk``), which is placed between its partition and the east pins. The east pins lie up to 900 um from the
scan ports of the west columns, and from a partition's own chain end that wire missed the 909 ps bound of the pins
in ``func`` by 235 ps. From a top register the whole wire takes about 640 ps at the slow corner (run T3, placement
parasitics) and the register about 90 ps more, so one register suffices, and in ``shift`` the wire is far inside
the 10 ns period. At the top's
pins each partition chain is therefore one flop longer than inside the partition. These registers belong to the
partition chains and are never stitched into the top's chains, so the top's chains hold only the top's other flops.
In layout the scan input of each of these registers is tied to its data input, so that it passes the chain in both
shift and capture.


Threshold voltage mix
=====================

Cells come from the LVT library by default. SLVT cells may be used in timing repair for at most 25% of the cell
count of each level, measured on the final netlist.


Functional ECO
==============

After netlist freeze the 24-to-18-bit conversion of updated links, before the link-bank write, changes from
truncation to round to nearest, ties to even, on all four reals converted per cycle. The change awaits approval
from reversibility runs on first silicon, so the base revision goes without it and both revisions are delivered.

For a 24-bit value v with q = v >>> 6 and r = v[5:0], the ECO result is the low 18 bits of q + 1 when r > 32, or
when r = 32 and q is odd, and of q otherwise. This is an 18-bit incrementer and a small decision per real, about
35 gates, so about 140 gates for four reals and no flops.

The path ends at the write-data register beside the link banks, the most crowded region of the partition, which is
why the region beside it is kept at a lower density. The ECO is a script on the routed partition database. At most
300 instances may be added or moved. Macros, pins, the power grid and the clock tree are frozen, and any new flop
joins an existing clock leaf and scan chain. The ECO netlist is proved equivalent to the base RTL with the rounding
patch applied, and the ECO revision is signed off at every level with the same limits as the base.


Reference model and test cases
==============================

The reference model (``model/gfi/``) describes the compute engine bit for bit, and around it the whole design: the
partition grid, the periodic global lattice, halo resolution, both sweep kinds and the stream beats. The microcode
generator (``model/gen_microcode.py``) writes ``microcode_rom`` and ``rsqrt_seed_rom``, and the model reads the
program back from the RTL file, so the model and the RTL run one program. The model needs Python 3 and numpy, the
latter only for the double-precision reference and the random links.

The case generator (``model/gen_cases.py``) writes the test cases into ``tests/cases/NAME/``. The momenta of an
update sweep are the P' out beats of the last force sweep of the same parity in the case.

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - case
     - GRID
     - sweeps
     - links
   * - ``smoke``
     - 0x45
     - force parity 0, update parity 0
     - near identity (spread 0.1), EPS 0.02
   * - ``smoke_eco``
     - 0x45
     - as ``smoke``, with the ECO rounding
     - as ``smoke``
   * - ``workload``
     - 0x45
     - force parity 0, force parity 1, update parity 0, update parity 1
     - random SU(3), EPS 0.05
   * - ``halo_t``
     - 0xc0
     - force parity 1, update parity 1
     - random SU(3)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents, one hex word a line
   * - ``params.hex``
     - 16 words of 32 bits: GRID, EPS, C0, C1, the number of sweeps S, then for sweep k word 5 + k = KIND · 2 +
       PARITY
   * - ``links_in.hex``
     - 8192 initial bank words of 128 bits, index (p · 4 + mu) · 256 + word
   * - ``moms_in.hex``
     - S · 2048 momentum beats of 256 bits, index ((k · 4 + g) · 8 + p) · 64 + n for sweep k, group g, partition
       p and slot n
   * - ``stream_out.hex``
     - S · 2048 expected out beats, indexed as ``moms_in.hex``
   * - ``links_after.hex``
     - S · 8192 bank words after each sweep, index k · 8192 + (p · 4 + mu) · 256 + word


Halo protocol models
====================

Two Murphi models in ``model/murphi/`` describe the halo request and response protocol together with the sweep
barrier, at three partitions, two reorder slots, two-word skid buffers and a server queue of two entries (the RTL
queue has four). ``halo_msg`` works at the level of messages. ``halo_pipe`` steps cycle by cycle through the
registers of the path, with the handshakes taken from registered state and local reads competing at the banks, and
in it two of the three partitions issue requests while all three serve. Both treat as errors a request or bank read
in an update group, a response word at a client that is not computing or that expects none, a word 0 while another
link's word 1 is due, a word 1 without its word 0, a response with another request's link, and delivery out of
request order. Their invariant is that nothing is in flight when every partition is done, and the checker also
searches for deadlock. Safety is checked with three requests per client, and liveness with two.

Each rule of the design that the models were written to decide has a variant that drops it and must fail with the
named error. ``model/murphi/run.sh`` builds and runs the designs and the variants.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - model
     - rule dropped
     - expected error
   * - ``halo_msg``
     - both words of a response granted together
     - word 0 while word 1 of another link is expected
   * - ``halo_msg``
     - group done only after the last response
     - nothing in flight when every partition is done
   * - ``halo_msg``
     - issue against free reorder slots, not requests in flight
     - delivery out of request order
   * - ``halo_pipe``
     - issue against free reorder slots, not requests in flight
     - delivery out of request order
   * - ``halo_pipe``
     - both words of a response granted together
     - word 0 while word 1 of another link is expected
   * - ``halo_pipe``
     - bank read stalled behind a held response register
     - word 1 without its word 0
   * - ``halo_pipe``
     - no local read granted while a halo word waits at the bank output
     - response with another request's link

Hand-off
========

Both revisions (base and ECO) are delivered with GDS, netlists, constraints, the partition abstract and timing
models, parasitics and the pin order, built by the Makefile from a clean checkout. The design is complete when both
revisions pass sign-off at every level. The views and their use at chip level are listed in Yachats-GFI
Integration Notes.
