Decoding algorithm
==================

This chapter defines the decoder's arithmetic exactly. The reference model
(``model/tcd_model.py``) and the RTL both follow it, and the testbench
compares them bit for bit. Every figure below is an integer, and every
operation is exact unless a width is named.

Code and frame
--------------

A frame is ``N = 1024`` symbols. Symbol ``n`` carries the information
value ``u[n]`` (two bits, 0 to 3) and one parity bit. Both constituent
encoders are the 8-state rate-2/3 recursive systematic code with the
parity-check polynomials ``h0 = 11``, ``h1 = 02`` and ``h2 = 04`` (octal).
With ``d = {y2, y1}`` the information value and ``p = y0`` the parity,
the encoder is the following state machine on the 3-bit state ``s``:

.. code-block:: text

   p(s)       = s[0]
   next(s, d) = { s[0], s[2] ^ d[1], s[1] ^ d[0] }

The parity of a transition depends only on the state it leaves. Both
encoders start in state 0, and neither is terminated.

Encoder 1 encodes ``u[0], u[1], ..., u[1023]``. Encoder 2 encodes
``u[pi(0)], u[pi(1)], ..., u[pi(1023)]`` with the quadratic permutation

.. code-block:: text

   pi(x)     = (31 x + 64 x^2) mod 1024
   pi_inv(x) = (991 x + 64 x^2) mod 1024

``pi`` maps even positions to even ones, and ``pi(x + 512) = (pi(x) + 512)
mod 1024``. Because ``64 x^2 mod 1024`` depends only on ``x mod 16``, the
hardware computes both directions with a shift, a subtraction, an addition
and a 16-entry table.

Symbol ``n`` is sent as the 8-PSK point with the 3-bit label
``k = 2 u[n] + q[n]``, where ``q[n]`` is the parity of encoder 1 at time
``n`` for even ``n`` and the parity of encoder 2 at time ``pi_inv(n)`` for
odd ``n``.

Input metrics
-------------

The demodulator delivers, for each symbol, eight 4-bit distance metrics
``D[k]`` (0 to 15), one for each label ``k``. A smaller value means a more
likely point. On ``sym_data``, ``D[k]`` stands in bits ``4k+3`` to ``4k``.

Half-iterations
---------------

Decoding runs 12 half-iterations ``h = 0 .. 11``. Half-iteration ``h`` runs
constituent decoder ``c = h mod 2`` (0 is encoder 1, 1 is encoder 2).
Decoder ``c`` works on trellis times ``x = 0 .. 1023``. At time ``x`` it
reads the symbol at natural position

.. code-block:: text

   n(x) = x        for c = 0
   n(x) = pi(x)    for c = 1

The parity of that symbol belongs to decoder ``c`` exactly when
``x mod 2 = c``.

Two engines share the work. Engine ``e`` (0 or 1) processes times
``x = 512 e + t`` for the local offset ``t = 0 .. 511``.

Extrinsic store
---------------

The extrinsic store holds one word per natural position: four 7-bit
extrinsic values ``X[n][d]`` for ``d = 0 .. 3`` (two's complement, each in
-64 to 0) and a 2-bit hard decision. The a priori value of decoder ``c`` at
time ``x`` is

.. code-block:: text

   A(x, d) = 0               in half-iteration 0
   A(x, d) = X[n(x)][d]      otherwise

Every read of a position in half-iteration ``h`` comes before the write of
the same position in ``h``, and every write of ``h`` comes before any read
of ``h + 1``.

Branch metrics
--------------

For each time ``x``, value ``d`` and parity ``p``:

.. code-block:: text

   G(x, d, p) = A(x, d) - D[2d + p]                      when the parity is decoder c's
   G(x, d, p) = A(x, d) - min(D[2d], D[2d + 1])          otherwise, for both p
   Gmax(x, d) = A(x, d) - min(D[2d], D[2d + 1])

So ``G`` lies in -79 to 0 and fits 8-bit two's complement.

State metrics
-------------

Forward metrics ``alpha[x][s]`` belong to the boundary before time ``x``,
and backward metrics ``beta[x][s]`` to the boundary before time ``x`` as
well, so that time ``x`` joins ``alpha[x]`` and ``beta[x + 1]``.

.. code-block:: text

   alpha[x + 1][s'] = max over d of  alpha[x][s] + G(x, d, p(s)),   s = the state with next(s, d) = s'
   beta[x][s]       = max over d of  beta[x + 1][next(s, d)] + G(x, d, p(s))

The predecessor of ``s'`` under ``d`` is
``{ s'[1] ^ d[1], s'[0] ^ d[0], s'[2] }``.

The hardware keeps state metrics as 9-bit values modulo 512. An addition
wraps, and ``a`` counts as larger than ``b`` when ``(a - b) mod 512`` lies in
1 to 255. This is exact because the spread of the metrics of one boundary,
``max_s M[s] - min_s M[s]``, never exceeds 158: every state reaches every
other in two steps, and two branch metrics sum to at least -158. The model
asserts the bound at every boundary. The bound also holds one step after a
loaded word, because every stored word was itself computed from an earlier
vector. The compare-select compares candidates ``alpha + G``, whose spread
reaches 158 + 79 = 237, which is still below 256. The model computes with unbounded
integers, so its results equal the modulo hardware exactly while the bound
holds.

Normalized metric words
-----------------------

A metric vector crosses from one half-iteration to a later one as a 64-bit
normalized word. Byte ``s`` (bits ``8s+7`` to ``8s``) holds

.. code-block:: text

   m[s] = max_s' M[s'] - M[s]          (0 to 158, unsigned)

Loaded back, the metric vector is ``M[s] = -m[s]``. The all-zero word is the
uniform vector.

Windows and initial values
--------------------------

Each engine splits its 512 offsets into windows of ``W`` offsets (``W = 16``;
the last window is shorter where ``W`` does not divide 512). There are
``NW = ceil(512 / W)`` windows. Window ``w`` covers offsets ``W w`` to
``min(W w + W, 512) - 1``.

The forward recursion runs continuously over the engine's 512 offsets. Its
start value is:

* engine 0: ``alpha[0][0] = 0`` and ``alpha[0][s] = -64`` for ``s != 0``
  (the encoders start in state 0);
* engine 1: the word ``F[c]``, loaded as above.

The backward recursion of window ``w`` starts at the boundary after its last
offset, from:

* engine 1, last window: the uniform vector (the trellis is open);
* engine 0, last window: the word ``B[c]``;
* any other window: the word ``NII[e][c][w]``.

In half-iterations 0 and 1, ``F[c]``, ``B[c]`` and every ``NII`` word read
as zero, whatever the stores hold, so nothing passes from one frame to the
next.

At the end of half-iteration ``h`` the stores take new values, which the
next half-iteration of the same constituent (``h + 2``) reads:

* ``F[c]``: the normalized ``alpha`` of engine 0 at the boundary after
  offset 511;
* ``B[c]``: the normalized ``beta`` of engine 1 at the boundary before
  offset 0;
* ``NII[e][c][w]``: the normalized ``beta`` of engine ``e`` at the boundary
  before the first offset of window ``w + 1``, for ``w = 0 .. NW-2``.

Soft output
-----------

At each time ``x`` of the engine, with ``a = alpha[x]`` and ``b = beta[x + 1]``:

.. code-block:: text

   Ad[s]  = a[s] - a[0]                                  (-158 to 158)
   Bd[s]  = b[s] - b[0]                                  (-158 to 158)
   T(s,d) = Ad[s] + G(x, d, p(s)) + Bd[next(s, d)]       (10-bit two's complement)
   L(d)   = max over s of T(s, d)
   E(d)   = L(d) - Gmax(x, d)
   En(d)  = E(d) - max over d' of E(d')                  (-790 to 0)
   X(d)   = max(-64, floor(3 En(d) / 4))

``floor`` rounds toward minus infinity, so in hardware ``X`` is the
arithmetic right shift by two of ``3 En``, saturated. ``En`` takes 11 bits
and ``3 En`` 13, but ``X`` is already -64 for every ``En`` of -85 or less,
so the hardware may saturate earlier. The decision is the
``d`` with the largest ``L(d)``, the smallest ``d`` among equals.

The word written at natural position ``n(x)`` holds ``X(0)`` in bits 6 to 0,
``X(1)`` in 13 to 7, ``X(2)`` in 20 to 14, ``X(3)`` in 27 to 21, the
decision in 29 to 28 and zero in 31 to 30. Every half-iteration writes the
decision. The output unit reads those of half-iteration 11.

Subtracting ``Gmax`` removes both the a priori and the channel minimum of
the symbol, so a decoder never hears its own input again.
