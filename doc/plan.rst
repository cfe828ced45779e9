AVESTA-HIL axis engine
======================

The axis engine emulates one permanent-magnet synchronous machine and the two-level inverter that drives it. It is one of
four engines on the drive hardware-in-the-loop emulator chip, one per axis of the test rig. Every switch step (8 core
cycles, 102.56 ns) it turns the six gate events of the inverter into leg duty and dead-time fractions, solves the
fixed-admittance inverter network against a per-phase companion model of the machine, and sends the phase currents and
voltages to the analog-output block. Every machine step (``72 / MAC_LANES`` core cycles) a multiply-accumulate engine
integrates the dq flux, looks up currents and companion conductances in the flux maps, refreshes the companion model and
computes the torque. A register port on its own clock loads the maps and tables while the engine is halted.

The block is hardened flat as the level ``avesta_engine``. It holds six SRAM macros and 64,394 standard cells after
synthesis, with two MAC lanes and the delay mapping (synthesis of run Y, ``runs/run_y.rst``). The requirements estimated
about 37,000 cells.

Clocks and resets
-----------------

=============  ===========  ===============================================================
Clock          Period       Logic
=============  ===========  ===============================================================
``core_clk``   12.82 ns     everything except the host front end
``host_clk``   40 ns        host front end of ``host_bridge``, asynchronous to ``core_clk``
=============  ===========  ===============================================================

In scan shift (mode ``shift``) both clocks run at 40 ns with ``scan_mode`` and ``scan_en`` high. The tester drives
them in phase from one source, so paths between the two clocks are timed there as synchronous single-cycle paths,
not bounded as crossings. Hold between them is not checked in that mode, because no scan chain links the two clocks
and their functional paths are not captured while ``scan_en`` is high.

Each reset is active low and may be driven from any clock or none. ``host_rst_n`` is asserted asynchronously and
released through a two-stage ``reset_sync`` on ``host_clk``. ``core_rst_n`` is sampled by the two stages of its
``reset_sync`` on ``core_clk``, so the core reset is asserted at the second ``core_clk`` edge after the pin falls (the
third if it falls inside the first stage's setup and hold window) and released at the second edge after it rises. The
clocks must run during reset.

========================  =======================================  ======================================
Reset                     Minimum length                           What it clears
========================  =======================================  ======================================
``core_rst_n``            4 ``core_clk`` cycles (51.3 ns)          every core register, the run bit, the
                                                                   machine constants and the engine state
``host_rst_n``            4 ``host_clk`` cycles (160 ns)           the host front end and ``reg_ack``
========================  =======================================  ======================================

The minimum lengths cover the two synchronizer stages of the domain's own ``reset_sync``, the two stages that carry the
reset into the other domain, and one cycle for an SRAM access that is already under way to finish. The SRAM
contents are never cleared by a reset.

A core reset alone stops the engine and returns it to the halted state with cleared state registers. A request that
is waiting on the register port stays pending and is carried out once, after the core leaves reset. A host reset
alone leaves the engine running. A request that the core has already started is finished in the core, and its
acknowledgement is dropped once the core sees the request withdrawn. Every core register takes the reset at a
``core_clk`` edge, so a core reset never changes an SRAM pin input, a memory clock-gate enable or the inputs of the
acknowledgement and read-data registers between two edges. An access already in the SRAM pins finishes, because its
chip select keeps the memory clock gate open. A host write that the core has taken before the core reset takes effect
is issued at the next edge, acknowledged once and never replayed. A memory read whose data has not been captured by
then is carried out again after the reset, so it is acknowledged once, with its own data.
The request fields that cross from the host (address, data, direction) are never reset, so that an access that the
core starts always sees one consistent request.

Number formats
--------------

Every value is a two's complement or unsigned integer with the unit of its least significant bit (LSB) given below.
``X >> s`` is an arithmetic shift right, which rounds toward minus infinity. ``sat24``, ``sat18`` and ``sat16`` clamp
a value to the signed range of that width. ``T`` is the switch step time, 102.56 ns.

=========================  ==========  =================  ==========================================
Quantity                   Width       LSB                Notes
=========================  ==========  =================  ==========================================
phase current ``i``        s24         2^-12 A            ±2048 A
voltage ``v``              s24         2^-10 V            leg, phase, neutral and back-EMF voltages
DC-link voltage            u16         2^-6 V             ``plant_vdc``, internal ``vdc24 = plant_vdc << 4``
volt-seconds ``VS``        s24         2^-8 V·T           per phase, taken by the machine step
scaled flux ``psi``        s24         1 V·T              1.5 times the dq flux, ±0.57 V·s of flux
angle ``theta``            u16         2π / 65536         ``plant_angle``, electrical
speed ``omega``            s24         2^-6 rad/s         ``plant_speed``, electrical
conductance ``G``, ``Y``   u18         2^-24 S            companion and series conductances
leg resistance ``R_leg``   u16         2^-8 Ω             conductance set word
forward drops              u16         2^-10 V            conductance set word
neutral weights ``nu``     u18         2^-17              ``Y / sum(Y)``
reciprocal ``rs``          u18         2^-3 Ω             ``1 / sum(Y)``
current fraction ``f``     u22         2^-34 A            held below each phase current
flux fraction ``phi``      u24         2^-24 V·T          held below each scaled flux
sine coefficients          s18         2^-16              ``c``, ``s``, ``c2``
duty fractions             u8          1/128 step         0 to 128
torque                     s16         2^-6 N·m           ``torque_value``
=========================  ==========  =================  ==========================================

Port values saturate: ``phase_current = sat16(i >> 6)`` (LSB 2^-6 A), ``phase_voltage = sat16(v >> 5)``
(LSB 2^-5 V). The three phases are packed a, b, c from the least significant end of each 48-bit port.

Switch step
-----------

Gate averaging
~~~~~~~~~~~~~~

Gates are numbered 0 to 5: upper and lower switch of leg a, then of leg b, then of leg c. Gate ``g`` uses
``gate_level[g]``, ``gate_edge[g]`` and the stamp ``gate_stamp[7g+6:7g]`` (0 to 127, in 1/128 of a step).

=========  ===============  =======================
Edge flag  Level at end     On interval in the step
=========  ===============  =======================
0          0                none
0          1                ``[0, 128)``
1          1                ``[stamp, 128)``
1          0                ``[0, stamp)``
=========  ===============  =======================

For each leg, ``on_u`` and ``on_l`` are the lengths of the two on intervals and ``ov`` is the length of their
overlap. The leg fractions are ``d_u = on_u - ov``, ``d_l = on_l - ov`` and ``d_d = 128 - d_u - d_l``. Overlap time
is treated as dead time, and an overlap of one or more 1/128 units sets the leg's sticky shoot-through flag.

A gate word is taken when ``gate_valid`` is high at a rising edge. The word taken at edge ``t`` serves the switch step
whose first cycle starts at edge ``c0`` when ``c0 - 10 <= t <= c0 - 3``. Words outside the windows of live switch steps
are ignored. When several words fall into one window, the
last one serves and the sticky overrun flag is set. When none does, the step uses the previous step's levels with no
edges, and the sticky underrun flag is set. After a core reset the previous levels are all zero.

Leg and network
~~~~~~~~~~~~~~~

Each leg is a Thevenin source with the leg resistance ``R_leg`` of the active conductance set. During dead time the
diode that conducts follows the sign of the phase current, where ``i >= 0`` flows out of the leg. The machine phases
meet at an isolated neutral. The machine is a star of three companion conductances, one a phase, with a back-EMF
``e`` in each, in series with the leg, so the phase current is its own history source. Part B1 chooses the star's
conductances so that the network of the three phases has the d and q conductances of the maps at the rotor angle,
and ``e`` is what is left of the flux change once the companion has taken its share (see Parts B1 and B2).
With ``neg = (i < 0)`` and ``sgn = neg ? -1 : +1``, each step computes, per phase ``k``::

    vhi_k  = d_u + (neg_k ? d_d : 0)
    drop_k = (d_u + d_l) * V_sw_k + d_d * V_d_k
    vt_k   = vdc24 * vhi_k - sgn_k * drop_k
    vth_k  = vt_k >> 7
    vr_k   = sat24(((vt_k << 3) - R_leg_k * i_k + 512) >> 10)     # vth_k less the leg drop of i_k
    I_k    = (i_k << 22) + f_k                                     # current with its fraction, LSB 2^-34 A
    is     = sat24((I_a + I_b + I_c) >> 12)                        # current sum, LSB 2^-22 A
    vn     = sat24((nu_a*vr_a + nu_b*vr_b + nu_c*vr_c + ((rs * is) << 2) - (en << 17)) >> 17)
    u_k    = sat24(vr_k - e_k - vn)
    I_k'   = I_k + Y_k * u_k + (x_k << 6)
    i_k'   = sat24(I_k' >> 22)
    f_k'   = I_k' mod 2^22, or 0 when i_k' saturates
    v_k    = sat24(vth_k - vn - ((R_leg_k * i_k' + 512) >> 10))

``i_k'`` and ``f_k'`` replace ``i_k`` and ``f_k`` as the phase current and history. ``v_k`` is the voltage across the
machine winding, reported on ``phase_voltage`` and added to the phase's volt-second accumulator. The companion set
(``Y``, ``nu``, ``rs``, ``e``, ``en`` and the injection ``x``) comes from the machine step. ``x_k`` is added only in
the first switch step that uses a newly committed set, and is 0 in every other step.

With the leg in series, backward Euler gives ``i' = w i + Y (vth - e - vn)`` with ``w = 1 / (1 + G* R_leg)`` and
``Y = G* w``. Since ``1 - w = Y R_leg``, this is ``i' = i + Y (vr - e - vn)``: the leg drop of the starting current
enters ``vr`` at the resolution of a voltage, and no weight below one is rounded. The fraction ``f`` keeps all of
``Y u`` and of the injection, so a small steady voltage moves the current at its own rate. ``vn`` makes the three new
currents, fractions included, sum to zero: the neutral weights share the phase voltages by conductance, and
``rs * is`` draws back the sum that the currents hold. ``is`` spans 2 A either way, so a larger sum is drawn back by
2 A a step. The three injections sum to zero, and the sum stays zero up to rounding except in a step in which ``vn``,
a phase difference ``u`` or a current ``i'`` saturates. Both resistive drops round to the nearest ``2^-10`` V.

Timing
~~~~~~

A switch step takes exactly 8 cycles. Cycle 0 begins at edge ``c0``, where the loop's input registers load the
fractions, weights, conductance set words, current signs and histories. The loop closes in cycles 0 to 7. The
phase outputs of the step are registered at edge ``c0 + 10`` and ``phase_valid`` is high for the one cycle that
follows. The voltages ``v_k`` enter the volt-second accumulators at the same edge. ``plant_vdc`` is sampled at edge
``c0 - 1``. The input registers of the gate and plant ports run on the free core clock, so the samples before ``R0``
exist.

The switch loop is cut into the stages below. Each stage holds at most seven full-adder levels with its selection
logic, and the sums are carry-save trees in which late operands enter nearest the tree's output, after Optimal Carry
Save Networks (Paterson, Pippenger and Zwick), section 2.

=====  ===================================================================================
Cycle  Work
=====  ===================================================================================
0      input registers, operands of the leg drop ``R_leg * i``
1      sign-selected drop and ``vdc24 * vhi`` partial products, carry-save ``vt``, ``R_leg * i``, current sum ``is``
2      ``vth`` and ``vr`` carry-propagate, ``rs * is`` partial products
3      ``nu * vr`` product tree with ``rs * is`` and ``en``, ``vr - e``
4      three-phase sum and neutral carry-propagate
5      neutral saturation and the phase differences ``u``
6      ``Y * u`` product tree with ``I`` and ``x``
7      ``I'`` carry-propagate, ``i'`` saturation and ``f'``, whose sign bits are the next signs
=====  ===================================================================================

The leg drop and ``rs * is`` are formed beside the loop in cycles 0 to 2, and ``v_k`` in cycles 8 and 9. Where a
candidate can be formed before a selection is known, the loop forms every candidate side by side and selects at the end,
as for ``u`` against the raw and the two saturated neutral voltages.

Machine step
------------

A machine step takes ``ML = 72 / MAC_LANES`` cycles: 24 at the planned 3 lanes, 36 at 2 and 18 at 4. Its work is
split in three parts that form a pipeline. Part A closes the flux recurrence within its own step. Part B1 (the
companion conductances, the leg reciprocals and the torque) runs in the next machine step, and part B2 (the reciprocal
of the conductance sum, the weights and the phase back-EMF) in the one after. In every machine step the lanes run part
A of this step, part B1 of the previous one and part B2 of the one before that.

Inputs
~~~~~~

At every machine-step edge while running, the engine takes the volt-seconds and step count from the switch solver and
clears the accumulators down to their two lowest bits. A switch step whose voltages entered the accumulators at an edge
before the take is counted in it. Only live switch steps add volt-seconds. The take at the halt edge is held for the
first machine step of the next run, and the run-start edge ``R0`` makes no take, so machine step ``m`` always uses the
take made at the edge where it is due. ``VS_k = sat24(acc_k >> 2)``, the take leaves ``acc_k mod 4`` in the accumulator,
and ``n`` is the number of steps counted, 0 to 5. ``plant_angle`` and ``plant_speed`` are sampled at edge ``cm - 1``.
The sine lookup turns the angle of step ``m`` into the coefficients used in step ``m + 1``, so each part A uses the
coefficients of the angle sampled one machine step earlier.

Part A
~~~~~~

``e_d``, ``e_q``, ``psi_d``, ``psi_q``, ``i_d``, ``i_q``, ``G_d``, ``G_q`` and ``W`` below are the values at the start of the
step, and primed names are the new ones::

    P_d    = (psi_d << 24) + phi_d + VS_a*c_a + VS_b*c_b + VS_c*c_c - e_d*(24576*n)
    P_q    = (psi_q << 24) + phi_q - VS_a*s_a - VS_b*s_b - VS_c*s_c - e_q*(24576*n)
    psi_d' = P_d >> 24,  phi_d' = P_d mod 2^24                      # likewise q
    (i_d', i_q', G_d', G_q') = map lookup at (psi_d', psi_q')
    W'     = sat24((omega * K_W) >> 18)
    e_d'   = sat24(((i_d >> 6) * R_S - W' * (psi_q >> 6)) >> 12)
    e_q'   = sat24(((i_q >> 6) * R_S + W' * (psi_d >> 6)) >> 12)
    G*_d   = min(G_d, (11 * G_q) >> 2)                               # the star's conductances, within 2.75 to 1
    G*_q   = min(G_q, (11 * G_d) >> 2)
    sigma  = div((G*_q - G*_d) << 16, G*_d + G*_q, 17)              # saliency, 1.0 = 2^16
    M_q    = div(6144 * i_q, G*_d, 23)                              # L*_d * i_q as scaled flux
    M_d    = div(6144 * i_d, G*_q, 23)                              # L*_q * i_d
    E_d'   = sat24((e_d' * 4096 + W' * (M_q >> 6)) >> 12)
    E_q'   = sat24((e_q' * 4096 - W' * (M_d >> 6)) >> 12)
    H      = sat24((G*_d * min(max(65536 + sigma, 0), 2^17 - 1)) >> 16)   # 2 G*_d G*_q / (G*_d + G*_q)
    K      = ((G_d - G*_d + G_q - G*_q) * 43691) >> 16              # 2/3 of the conductance left out
    dpsi   = sat24(psi_d' - psi_d) if G*_d < G_d else sat24(psi_q' - psi_q)
    D      = sat24((dpsi * K + rD) >> 12)                             # current of the left-out conductance
    rD'    = (dpsi * K + rD) mod 2^12, or 0 when D lies outside +-2^21   # part of D below its LSB

The flux fractions ``phi_d`` and ``phi_q`` keep the part of the sum below the flux LSB, so a small steady voltage moves
the flux at its own rate. ``div(x, y, b)`` rounds the quotient toward zero and limits its magnitude to ``2^b - 1``. A
zero ``y`` gives that limit, or 0 when ``x`` is 0. ``W'`` is the 24-bit operand of its products and the flux the 18-bit
one, so the back-EMF follows every speed that ``plant_speed`` can carry. The sums are formed in a 48-bit accumulator
that wraps, which only a flux near full scale can reach.

``e_d'`` and ``e_q'`` are the rotor-frame back-EMF of the flux recurrence, ``omega * J * psi`` with the stator drop.
``E_d'`` and ``E_q'`` are the back-EMF of the phase companion. In the stator frame a phase obeys ``v = R_S i + d psi /
dt``, and the companion's conductance already carries ``L* di / dt``, so its source holds the rest: the stator drop and
``omega * (J psi - L* J i)``, where ``L*`` is the incremental inductance ``diag(1 / G*_d, 1 / G*_q)`` of the star and
``J`` turns a dq vector by 90 degrees. For a machine without saliency this is the magnet's speed voltage alone, and for
a salient one it adds the reluctance term ``omega (L*_d - L*_q) (i_q, i_d)``.

The star carries the maps' conductances while they lie within a factor of 2.75 of each other, and ``G* = G`` there.
Beyond that ratio the stronger axis keeps 2.75 times the weaker one in the star, and the rest of its conductance,
``G - G*``, is carried by the injection: the current ``D`` that this conductance draws from the step's flux change,
which part B1 turns into the phases as ``x_k``. With ``L*`` in the star's source, the star alone follows the rotation
of the flux, so what it leaves out is ``(G - G*)`` times the change of flux and nothing else.
``M_q`` and ``M_d`` come from a divider beside the lanes, which starts once the values at the start of the step are
in their registers and takes 24 quotient bits in 12 cycles. The back-EMF reaches the flux one machine step late,
which keeps part A's dependency chain (flux, map read, row interpolation) within 18 cycles at every lane count.

Parts B1 and B2
~~~~~~~~~~~~~~~

Parts B1 and B2 of step ``m`` use the values of part A of step ``m`` (``sigma``, ``H``, ``E_d'``, ``E_q'``, ``D`` and
the new ``i`` and ``psi`` of the torque), the sine coefficients that part A of step ``m`` used, and the leg resistances
of the active conductance set as the switch solver read them last, so after a resume those of the set selected then.
B1 computes the lines down to ``SY``, the torque and the injection, B2 the rest::

    S_k   = sat24(((1 << 32) + 2 * sigma * c2_k + H * R_leg_k) >> 11)  # 1 + 2 sigma c2 + H R, 1.0 = 2^21
    q_k   = sat24(((2 << 32) - r_k * (S_k >> 6)) >> 16)               # 2 - S*r, 1.0 = 2^16
    r_k   = seed(S_k) if reseed_k else sat24((r_k * q_k) >> 16)       # 1 / S, 1.0 = 2^17
    Y_k   = sat24((r_k * H) >> 17)
    SY    = sat24((r_a * H + r_b * H + r_c * H) >> 17)
    e_k   = sat24((E_d' * c_k - E_q' * s_k) >> 16)
    p      = sat24((i_q' * sat18(psi_d' >> 6) - i_d' * sat18(psi_q' >> 6)) >> 16)
    torque = sat16((p * K_TQ) >> 20)
    x_a   = sat22(D) * (G*_d < G_d ? c_a : -s_a)                      # injection, LSB 2^-28 A
    x_b   = sat22(D) * (G*_d < G_d ? c_b : -s_b)
    x_c   = -(x_a + x_b)
    rs    = div(2^27, max(SY, 1024), 17)                              # 1 / SY, 2^27 / SY
    nu_k  = sat24((Y_k * rs) >> 10)
    ey    = sat24((Y_a * (e_a >> 6) + Y_b * (e_b >> 6) + Y_c * (e_c >> 6)) >> 11)
    en    = sat24((ey * rs) >> 10)                                    # nu_a e_a + nu_b e_b + nu_c e_c

Operands used as the 18-bit multiplier input are first clamped with ``sat18``, and ``sat22`` clamps ``D`` to
+-2^21 (512 A) so that ``x_c`` fits in 40 bits. The committed ``Y``, ``nu`` and ``rs`` are clamped to 0 to 2^18 - 1. The
lines run in the order given, and each line sees the results of the lines above it. ``r_k`` on the right-hand side of
``q_k`` is the value from the previous machine step's part B1. The choice between ``c_k`` and ``-s_k`` in ``x_k``
follows the axis on which ``G* < G`` at the start of step ``m``, as in ``dpsi``.

The star conductance of phase ``k`` is ``G*_k = H / (1 + 2 sigma c2_k)``. With the neutral isolated, a star of
these conductances has exactly ``G*_d`` and ``G*_q`` on the rotor's axes, at every angle, while ``1 + 2 sigma c2_k``
stays positive, that is for a saliency below 3 to 1. The star's own limit of 2.75 to 1 keeps ``1 + 2 sigma c2_k`` at
1/15 or more, inside the range of the seed below. ``S_k`` is ``1 + G*_k R_leg`` scaled by
``1 + 2 sigma c2_k``, so ``Y_k = G*_k / (1 + G*_k R_leg)``. The star uses ``G_d``
and ``G_q`` at the start of step ``m``, one machine step older than the flux of the torque, and so do the back-EMF and
the injection.

``rs`` is the quotient of a divider beside the lanes, which starts in the cycle after ``SY`` is written and takes 17
quotient bits in 9 cycles, so ``nu_k`` and ``rs`` divide by the same ``SY`` that the three ``Y_k`` add up to, in
every step, and the weights sum to one up to the rounding of ``rs``. ``en`` is ``rs`` times the conductance-weighted sum
``ey`` of the phase back-EMF, which needs one product after the quotient instead of three.

The injection carries the conductance that the star leaves out. Part A of step ``m`` forms ``D`` from the flux change
of that step, and part B1 turns it into the phases with the coefficients that turned the volt-seconds of that step
into the flux, so the phase currents add up over the steps to the current change that the maps' own conductances give.
``rD`` carries the part of ``D`` below its LSB into the next step's product, and ``x_k`` keeps its 16 bits below
2^-12 A, which go into the fraction ``f_k``. So neither product rounds the injection once a step: what the phase
currents receive over the steps differs from the sum of ``K dpsi`` by about one LSB of ``D``, not by one for every
step, and the phases keep to the flux state without a resistance to draw them back. ``rD`` is 0 after a core reset.

Reciprocals
~~~~~~~~~~~

The three leg reciprocals ``r_a``, ``r_b`` and ``r_c`` are refined by one Newton step ``r' = r (2 - S r)`` in every
part B1. A reciprocal is seeded instead when it is invalid (after a core reset) or when its ``q`` lies outside 32768
to 98304, that is, when ``S r`` leaves 0.5 to 1.5. The seed is a leading-one shift, which puts ``S r`` in 0.5 to 1::

    seed(S)    = 1 << (37 - L)      where bit L is the leading one of S_k (16 <= L <= 22)

The settle count is updated at the end of each part B2. It is set to 8 when part B1 of the same step seeded an invalid
reciprocal, which happens only in the first step after a core reset, and is otherwise lowered by one if it is not zero.
The companion set of a part B2 is committed only when the count is zero after that update. The first set after a core
reset therefore follows eight Newton steps of every leg reciprocal, and from then on the set of every step is
committed, whatever the inputs do. A Newton step leaves ``r`` with the square of the error of ``S r``, so a reciprocal
whose ``S`` moves by a few percent a step still stays within a fraction of a percent. A leg reciprocal is seeded again
when its ``S`` changes by more than half in one step, as the leg sums of a salient machine can through the rotor angle,
and the set of that step then carries the seed. Such a set has other conductances than the maps' for a step or two,
but its neutral weights still divide by its own conductance sum, so its currents still sum to zero. Reciprocals keep
their values across a halt and are seeded at run start only when they are invalid. A seed after the first commit
since the core reset sets the sticky reseed flag. For a seed in the machine step in which the first commit lands, the
flag is free. The band includes its edges.

Commit and torque
~~~~~~~~~~~~~~~~~

The companion set of step ``m`` (``Y_k``, ``nu_k``, ``rs``, ``e_k``, ``en``) is committed at the first
switch-step edge ``c0`` at or after the end of machine step ``m + 2``, together with the injection ``x_k`` that part B1
of step ``m + 1`` formed. A switch step uses the set of the latest commit at or before its ``c0``, and the first switch
step that uses a set adds its injection. The torque of step ``m`` is registered at the end of machine step ``m + 1``,
and ``torque_valid`` is high for the one cycle that follows.

Schedule
~~~~~~~~

A lane multiplies a 24-bit A operand by an 18-bit B operand and adds the product to a 48-bit accumulator. A lane accepts
one product term per cycle, and a result can feed a term issued three cycles after the last term that makes it. The
lane's carry-propagate and its saturation take one cycle each, so the register file is written three cycles after the
last term, and a read in the cycle before that takes the result from the lane. A constant added to an accumulator costs
no slot, and neither does the old flux, which is preloaded into the accumulator. The machine step holds 63 product terms
against 72 lane slots at every lane count (88%). The four divisions run beside the lanes.

====================================================  =====
Work                                                  Terms
====================================================  =====
flux, part A (two axes of four terms)                 8
row interpolation of the map (four values)            8
speed factor ``W`` and back-EMF ``e_d, e_q``          5
phase back-EMF ``E_d, E_q`` and the gain ``H``        5
``S_k``, ``q_k``, ``r_k``                             12
``Y_k`` and the sum ``SY``                            6
neutral weights ``nu_k``                              3
phase back-EMF ``e_k``, ``ey`` and ``en``             10
torque                                                3
injection ``D``, ``x_a``, ``x_b``                     3
total                                                 63
====================================================  =====

The chain from ``S_k`` through ``q_k``, ``r_k``, ``SY`` and the quotient ``rs`` to ``nu`` and ``en`` spans
about 27 cycles, more than one machine step at four lanes, which is why it is split. Part A's chain (flux, map read, row
interpolation) takes about 17 cycles, B1's (``S_k`` to ``SY``) 15 and B2's (``rs`` to ``en``) 12, so each fits the
18-cycle step of 4 lanes. The star's limit is taken from registers two cycles after the last map value of part A is
written, and the dividers of ``sigma``, ``M_q`` and ``M_d`` start from its registers in the cycle after. After a run
start the switch solver has the new leg resistances of leg a, b and c only in cycles 4, 5 and 6 of the first step, so B1
reads them no earlier.

Lookups
-------

Flux maps
~~~~~~~~~

Each map is a 32 by 32 grid over ``(psi_d, psi_q)`` with two 16-bit values per point. The current map holds ``i_d``
in bits 15:0 and ``i_q`` in bits 31:16 (signed, LSB 2^-6 A). The companion conductance map holds ``G_d`` in bits 14:0 and
``G_q`` in bits 30:16 (unsigned, LSB 2^-24 S, so at most 1.95 mS). Bits 15 and 31 of that map are ignored, which keeps
every row value within 24 signed bits. Grid row ``r`` follows ``psi_q`` and column ``j`` follows ``psi_d``. Even
rows lie in the even macro and odd rows in the odd macro, at word ``(r >> 1) * 32 + j``.

For each axis, with the origin ``PSI_D0`` or ``PSI_Q0`` and the shift ``GRID_SHIFT``::

    x = psi - PSI0
    u = x >> GRID_SHIFT
    if x < 0:              j = 0,  a = 0
    elif u >= 31 * 256:    j = 30, a = 256
    else:                  j = u >> 8, a = u & 255

The lookup reads rows ``r`` and ``r + 1`` from the two macros of each map in one cycle, column ``j`` in one cycle and
column ``j + 1`` in the next. It interpolates along the row with its own multipliers, ``row = (256 - a) * f_j + a *
f_j+1``, and the MAC engine interpolates between the rows::

    i_d' = sat24(((256 - b) * row_r + b * row_r+1) >> 10)       # likewise i_q'
    G_d' = sat24(((256 - b) * row_r + b * row_r+1) >> 16)       # likewise G_q'

Here ``a`` is the column fraction and ``b`` the row fraction.

Sine table
~~~~~~~~~~

Word ``i`` of the sine table holds ``S_i = round(32767 sin(2π i / 256))`` in bits 15:0 and ``D_i = S_(i+1 mod 256) - S_i``
in bits 31:16. With ``i = phi[15:8]`` and ``f = phi[7:0]`` the lookup computes ``sin16(phi) = 2 S_i + ((D_i * f) >> 7)``
with its own multiplier. Per machine step it makes nine reads, for ``k`` in a, b, c with ``theta_a = theta``,
``theta_b = theta - 0x5555`` and ``theta_c = theta + 0x5555`` (modulo 2^16)::

    s_k  = sin16(theta_k)
    c_k  = sin16(theta_k + 0x4000)
    c2_k = sin16(2 theta_k + 0x4000)

Run, halt and reset
-------------------

The engine runs while the run bit of ``CONTROL`` is set. At run start the step controller opens the memory clock gates,
and two cycles later, at edge ``R0``, opens the unit clock gates and starts both step counters. Switch-step slots then
begin at the edges ``R0 + 8 j`` and machine steps at ``R0 + ML m``, and every SRAM read that the loop needs is issued
again, so no read from before a halt, a host access or a reset reaches the loop.

A switch slot is live when a companion set has been committed at or before its edge. The first two live switch steps of
a run use the previous gate levels with no edges and set no flag, because their gate windows began before the run. From
the third live step on, each step takes its gate word from its window.

When the run bit is cleared, the engine halts at the next edge at which a machine step and a switch slot end together,
at most 72 cycles later. ``STATUS.halted`` is set only then. No new step starts after that edge, the steps already under
way finish their outputs, and the unit clocks stop 12 cycles later. Writing the run bit to 1 before the halt has taken
effect cancels the halt.

A halt and a resume keep every state register, the reciprocals, the take made at the halt edge and the volt-second
accumulators. The parts B1 and B2 that were due run in the first machine steps after the resume, and the torque and the
companion set that were pending come out there. The switch steps continue their numbering, and the step under way at
the halt edge adds its volt-seconds during the drain, as it would have after a take. A resumed run therefore gives the
same switch and machine steps as an uninterrupted run in which the two switch steps at the resume have the previous
gate levels and no edges.

After a core reset the reciprocals are invalid and no companion set has been committed. The first run then holds the
switch steps while the machine steps run with ``n = 0``, which leaves the flux unchanged, until the first commit at
the end of machine step 10. The first live switch step begins at that edge. Torque is reported in those machine steps too.

Memories
--------

Every memory sits behind a wrapper and uses port 0 for host writes and engine reads. Port 1 is held inactive with its
inputs tied, because its pins lie on three other sides of the macro.

====================================  ==========================================  ==============  ================
Instance                              Macro                                       Host words      Contents
====================================  ==========================================  ==============  ================
``u_map_current_even``                ``sky130_sram_2kbyte_1rw1r_32x512_8``       0x000 - 0x1FF   current map, even rows
``u_map_current_odd``                 ``sky130_sram_2kbyte_1rw1r_32x512_8``       0x200 - 0x3FF   current map, odd rows
``u_map_inductance_even``             ``sky130_sram_2kbyte_1rw1r_32x512_8``       0x400 - 0x5FF   conductance map, even rows
``u_map_inductance_odd``              ``sky130_sram_2kbyte_1rw1r_32x512_8``       0x600 - 0x7FF   conductance map, odd rows
``u_sine_table``                      ``sky130_sram_1kbyte_1rw1r_32x256_8``       0x800 - 0x8FF   sine table
``u_switch_sets``                     ``sky130_sram_1kbyte_1rw1r_32x256_8``       0x900 - 0x9FF   32 conductance sets
====================================  ==========================================  ==============  ================

A conductance set ``s`` occupies words ``0x900 + 8 s`` to ``0x900 + 8 s + 7``. Word ``k`` (0 to 2, legs a to c) holds
``R_leg_k`` in bits 15:0 and the switch drop ``V_sw_k`` in bits 31:16. Word ``3 + k`` holds the diode drop ``V_d_k`` in
bits 15:0. Words 6 and 7 are not read. The switch solver reads words 0 to 5 of the active set in cycles 0 to 5 of every
switch slot, for the next step. The first switch step of a run therefore uses the words read before the halt, and a
set or ``SET_SELECT`` changed while halted reaches the loop from the second switch step of the run.

The macros give read data after the falling edge of their clock. Every read is captured in a register beside the macro
at the next rising edge and used one cycle later, so the path from macro to capture register has half a cycle. Each
macro has its own clock gate, shared with its capture register, that is open while the engine runs or while a host
access to that macro is under way. The macros have a typical Liberty view only, so timing through them is an estimate.

Floorplan
---------

The die is 1.25 wide to 1 tall. Starting utilization is the area of every instance at the floorplan (standard cells
counted as their scan twins, taps and the six macros) over the core area, as ``initialize_floorplan -utilization``
and the sign-off placement figure count it. The outline is sized for 46% on the frozen netlist and judged on the
floorplan database, before placement and repair (``make check-utilization``). The placed and final figures, which
include repair and tree buffers, are reported as results.

======================================  ========================  ===================================================
Item                                    Figure                    Derivation
======================================  ========================  ===================================================
2 KB macro                              683.1 x 416.5 um          kit LEF
1 KB macro                              479.8 x 397.5 um          kit LEF
macros                                  1.520 mm2                 4 x 683.1 x 416.54 + 2 x 479.78 x 397.5 um2
standard cells with scan twins          0.483 mm2                 56,219 synthesized cells
taps                                    1.64% of the free rows    one 0.46 um tap every 28 um of row
core at 46%                             4.454 mm2                 (0.483 + 1.520 - 0.0164 x 1.697) / (0.46 - 0.0164)
core                                    2363.0 x 1885.0 um        1.25:1 die with 10 um margins, snapped to rows
die                                     2383.3 x 1906.7 um        4.544 mm2
band between the macro rows             2363.0 x 1011.9 um        core height less two 2 KB macros and halos
======================================  ========================  ===================================================

The 1.697 mm2 in the core's derivation is the macros with their halos, where no tap stands. These figures come from
the floorplan stage's log.

The six macros stand in two rows against the north and south core edges, and the logic fills one band across the
full width, so no net has to cross a macro. The north row holds, from the west core edge, the sine table and the two
current-map macros, and its east end (about 317 um) is free for the host front end beside the register pins. The
south row holds, from the east core edge, the conductance sets and the two inductance-map macros, and its west end
(about 317 um) is free for ``gate_avg`` beside the gate inputs. North macros face their port-0 data pins south and
south macros north, toward the band. Port-0 address and control pins lie on a macro's west edge in R0, so the two
macros of a map are mirrored about the channel between them, and the sine table and the conductance sets turn
theirs toward the next channel rather than the core edge.

=========================  ======  ====  ================================
Macro                      Row     Turn  Port-0 address pins face
=========================  ======  ====  ================================
``u_sine_table``           north   MY    the channel to the east
``u_map_current_even``     north   MY    the current-map channel
``u_map_current_odd``      north   R0    the current-map channel
``u_map_inductance_even``  south   R180  the inductance-map channel
``u_map_inductance_odd``   south   MX    the inductance-map channel
``u_switch_sets``          south   MX    the channel to the west
=========================  ======  ====  ================================

Macros are turned only by mirroring or a half turn, because a quarter turn puts the macro's met4 supply ring parallel
to the met5 straps. Each macro keeps a 20 um halo under a placement blockage, and each of the four channels is
100 um wide, so that the address pins of both macros can reach their registers on met2 and met3. A channel is fenced
to the cells that drive its macros' port-0 pins on the channel side (address and control registers and the memory
clock gate), placed at those pins, and, in the clock channel, the ``core_clk`` root buffers. During global placement
the channels are blocked, and the fenced cells are moved to their pins afterwards. The band holds about a fifth of its area in cells, so
global placement packs the logic into a cluster at its target density of 0.45. At 0.60 the MAC engine's operand
wiring in the middle of the cluster overflowed global route by 4,468.

Pins go where no macro stands: gate pins on the west edge below the middle of the band and plant pins above it,
phase pins on the east edge below the middle and torque pins above it, register and host pins on the north edge above
the free north-east end, and ``core_rst_n``, ``scan_mode``, ``scan_en`` and ``scan_in`` on the south edge below the
free south-west end. ``core_clk`` enters through the south channel nearest the middle of the die (the inductance-map
channel), and ``scan_out`` leaves through the other south channel.

The power grid uses met1 rails, met4 straps and met5 straps, which cross every macro's met4 supply ring. The supply is
fed where the met5 straps meet the west and east die edges, and static IR drop is at most 2% on each rail, with 5 mW
for each active SRAM. Signal routing uses met1 to met5, and clock nets met3 and met4 only.

This outline replaces a first one of 1890.6 x 1512.3 um, which counted the standard cells against the core less the
macros and their halos and set the macros in a ring around the logic. By the instance measure that die was 74%
utilized, and global route overflowed by about 35,000 whatever macro orientation, halo, channel or blockage was tried
(``runs/floorplan_study.rst``).

Timing budgets
--------------

At the aged slow corner (ss, 1.60 V, 100 C, late cell derate 1.113) a stage has about 10.5 ns of logic: 12.82 ns less
0.38 ns of uncertainty, about 0.90 ns of scan-flop clock-to-output, 0.50 ns of setup and about 0.5 ns of derated
clock latency that launch and capture do not share. A full adder takes 1.40 to 1.50 ns there, so a stage holds seven
adder levels.

An SRAM read leaves the falling edge at 6.41 ns, and the macro's clock-to-output is 0.38 to 0.53 ns typical, or about
0.6 ns with the 1.166 derate. The capture register beside the macro then has about 5.4 ns for wire and setup after
uncertainty.

==================  ==========  ========================================================
Interface           Budget      Left for the block, of 12.82 ns (40 ns on the host port)
==================  ==========  ========================================================
gate inputs         5.1 ns      7.3 ns to the first register
plant inputs        6.4 ns      6.0 ns
phase outputs       5.8 ns      6.6 ns from the output register
torque output       6.4 ns      6.0 ns
register port       16 ns       23.6 ns each way
==================  ==========  ========================================================

Every port is registered at the block edge, so each budget leaves several nanoseconds of slack.

Clock tree
----------

The ``core_clk`` tree is built by construction, so that every flop and SRAM clock pin lies exactly five cells below
the port. Two large clock buffers stand side by side beside the port in the inductance-map channel, and each drives a
double-width trunk about 1.06 mm long to the middle of the band and half of the copies below, taken from west to
east. One buffer on all 41 copies gave a 0.75 ns edge at the slow corner. The four unit gates stand there, each copied so that one copy drives at
most six branch buffers, and two stage buffers beside them start the memory branch and the branch of the free-running
logic. The six drivers stand 120 um apart along the middle of the band, so that the branch nets, which carry the
trunk rule, do not all leave one spot in the densest part of the band. Branch buffers stand beside their driver and
reach out across the band, each to up to six area buffers on at most 2,000 um of wire, and area buffers drive the
leaves (sixteen loads within 600 um). With 900 um of branch wire, 108 of 166 branch buffers drove a single area
buffer, and their trunk-rule nets made the hot spot of the congestion map just north of the drivers
(``runs/branch_grouping.rst``). Each leaf gate is
copied so that one copy drives at most ten flops within 90 um, which keeps the clock-pin slew under 150 ps at the
typical corner, and flops behind no gate take a leaf buffer. Each SRAM gate drives only its macro's ``clk0`` beside
the pin, and copies of it at area depth drive the capture register beside the macro.

The budget below is for the longest path, from the port to a flop at the far corner of the free south-west end, about
1.06 mm of trunk and 2.1 mm across the band. Each level's delay is taken from the tree of the second full pass at the
aged slow corner, where a level with a comparable load took 0.45 to 0.59 ns, and the branch level is given the
longer wire of this die.

===================================  ==================================================  ==========
Level                                Load                                                Delay
===================================  ==================================================  ==========
port and its input                   two root buffers                                    0.07 ns
root buffers (two ``clkbuf_16``)     1.06 mm double-width trunk, half of the copies      0.50 ns
unit gate or stage buffer copy       six branch buffers beside it                        0.60 ns
branch buffer (``clkbuf_16``)        six area buffers on 1.9 mm of double-width wire     0.65 ns
area buffer (``clkbuf_16``)          sixteen leaves within 600 um                        0.55 ns
leaf gate copy or leaf buffer        ten flops within 90 um                              0.60 ns
total                                                                                    2.97 ns
===================================  ==================================================  ==========

The 0.53 ns left of the 3.5 ns insertion limit covers trimming and the routed parasitics. Run N's largest branch
net (0.40 pF) took 0.64 ns at its tree stage. The tree as built
measured 3.312 ns of insertion and 0.458 ns of skew at the slow corner after trimming, on placement parasitics
(``runs/two_row_floorplan.rst``). The tree of the first
outline had one level more (a regional level between area buffers and leaves), which on this die would have budgeted
about 3.5 ns, so that level is left out here.

Branches are balanced by cell choice. From the root down, a tree cell whose latest sink arrives early is exchanged
for a weaker buffer, gate or clock delay cell, as long as that sink stays 0.1 ns below the latest arrival and within
the slew limit (0.20 ns at leaves, 0.4 ns on the trunk, at the aged slow corner). The 0.1 ns is left because paths
through trimmed cells grew by up to 0.18 ns from placement to the routed parasitics, and others by at most 0.04 ns. Nets from the root to the last buffer before the
flops carry a non-default rule of double width and double spacing on met3 and met4, which is kept through global and
detailed routing (``make check-trunks``). The constraints are read again once the tree is built, and setup and then
hold are repaired at the slow and fast corners.

The routed tree is corrected once more by the ECO stage, on the extracted block. Run M's routed clock nets held up
to 2.6 times the capacitance that the tree stage had estimated, and the cells trimmed slow on the latest paths then
made 3.856 ns of insertion and 1.068 ns of skew at the slow corner before any ECO. The ECO therefore chooses every
tree cell below the root buffers again on the slow extraction, from the root down: the slowest cell of its kind that
keeps its latest sink at or below 3.35 ns, or the fastest where none does. On run M's routed block that gave 2.713
to 3.350 ns with 393 cells changed. A leaf gate on one or two registers is fastest as its weakest cell, so registers
that still arrive more than 0.5 ns before the latest sink are moved behind a clock delay cell of their own, within
the hold slack of the paths that they capture. A tree cell whose register clock
pins exceed 135 ps at the typical corner is given the next stronger cell of its kind, and a clock delay cell, which
has none, is split in two with half of its registers each; the balance never makes such a cell weaker again. The 15 ps below the 150 ps limit cover the difference
between the flow's extraction and sign-off's. Registers that capture a setup miss while their clock arrives before
the tree's latest sink are then moved behind a clock buffer or clock delay cell of their own (useful skew). The
added delay covers the miss where it can, but never more than the registers' launched paths have to spare, the gap
to the latest sink, or the hold slack of their captured paths at the fast corner, so insertion delay and skew stay
as built. Hold is repaired in shift mode as well as in func mode afterwards.

Both ECO rounds read parasitics extracted as sign-off extracts them: the kit's foundry-correlated rules, max RC at the
slow corner, min RC at the fast one and nominal RC for the typical clock-pin slew. The pattern rules that the flow
used before read 0.43 ns better than sign-off at the slow corner on the same routed block. Each round first
estimates the whole block from its placement and then reads the extraction over the estimate, so the resizer times
the nets that it leaves alone on their extraction and the nets that it creates or changes on their placement, with
the slow corner's wire capacitance at 1.47 times met2's, the ratio measured on a routed block. The first round
(``flow/eco.tcl``) makes the clock edits and the repair, and reroutes the whole block on its guides when it touches
more than 200 nets. Two timing passes follow (``flow/eco_timing.tcl``), each on the extraction of the one before at
every corner. A pass upsizes the tree cells that drive clock pins over 135 ps at typical, balances the leaf gates, leaf
buffers and delay cells again when the slow skew exceeds 0.55 ns, splits wide nets with slow edges,
buffers detoured nets, and repairs slew, capacitance, setup (to 0.05 ns above zero) and hold. It then routes the
whole block again on its guides, clock nets included: an incremental route of a pass's touched nets stopped on
reset pins without an access point, and a route that kept the untouched clock nets' wires left 110 of them open. No round clones gates or removes buffers at setup.

The resizer plans buffering on the pins' placement, so it never buffers a net that the router detoured or a wide net
whose route is far longer than its estimate. A pass gives a net of at most three loads whose wire exceeds twice its
pins' half-perimeter by 200 um or more, and whose loads see more than 0.8 ns at slow, a ``buf_8`` beside its driver.
A net of four loads or more whose loads see more than 0.8 ns has its loads cut in two along the longer side of their
box until each group holds at most 12 loads within 250 um of half-perimeter, and each group gets a buffer at its
centre. Antenna repair, in up to eight rounds with incremental routes, follows each pass.

Each full reroute moves the worst paths' nets again, so a closing round (``flow/eco_fix.tcl``) follows the passes and
keeps every wire that it does not change. It reads the second pass's extraction and stops with that block, its
extraction and its route report when nothing is open. Otherwise it gives each net of at most three loads whose loads see
more than 0.9 ns at slow on at least 0.04 pF of wire a buffer beside its driver (``buf_8`` above 0.05 pF, ``buf_4``
below), repairs slew, capacitance, setup (to 0.1 ns above zero) and hold in func and shift mode, with clock nets, nets
of more than 16 loads and their drivers kept and no register resized, legalizes only the new and changed cells, and
removes the wires of the nets whose pins changed or moved, and of every net that its input's route report names; a
missing report stops it. Before it legalizes, the decap under each changed cell is removed, and where the cell still
overlaps another, so is the decap within one cell width of it in its row (else the nearest decap at least as wide within
10 um): the decap that fills the free sites at the supply hot spots otherwise leaves an upsized cell no room near its
place, and the legalizer moved such cells up to 184 um (runs/run_y.rst). An incremental global route gives those nets
new guides, and the detailed router routes them with every other wire in place, except the trunk nets': a route that
read those wires from the database rewrote 442 of the 446 trunk nets and left 211 of them open without reporting a
violation (runs/run_r.rst), so each route session removes them and routes them again from their guides. A pin of an
unchanged cell whose access points the kept wires cover stops the router (DRT-1231); the round then starts again from
the unrouted block in a new session, with the wires of that pin's net and of every net within 2 um of it removed too, up
to six times. Antennas are repaired in up to five rounds with incremental routes. The round fails if its extraction
finds a driver that reaches some of its loads without parasitics, that is an open net.

The first two closing rounds also balance the tree at slow on their input's extraction, from the branch buffers down,
while the skew exceeds 0.55 ns or the latest sink 3.45 ns and the balance gains at least 0.05 ns. The unit gates and
stage buffers keep the cells that the first round gave them, because a resized load sends its root net through the
global router again, and a pass that resized them made both root nets and two branch nets 306 to 986 um longer. The
last two rounds only upsize the leaf gates whose clock pins exceed 135 ps at typical.

Three more closing rounds (``make eco-fix-2`` to ``make eco-fix-4``) repeat the round, each on the one before and its
extraction. A round knows the nets that it changes only by their placement estimate, so what it leaves open is
mostly what its own changes routed worse than estimated, and the next round repairs that with every other wire kept.
The rounds' setup repair sizes gates and swaps pins but does not buffer: with the global router's incremental mode
on, the buffering move builds its buffer tree from the router's routes, loaded from the guides that the last
detailed route saved, and it stopped the second round with RSZ-0074 on one such net (runs/run_r2.rst). In runs S, T
and U the four rounds took setup at slow from -0.384 ns to -0.337, -0.126, -0.034 and +0.054 ns on the flow's
extraction, and sign-off read +0.045 ns on the result (runs/run_s.rst).

A clock trim (``make clock-trim``, ``flow/clock_trim.tcl``) follows the closing rounds. A useful-skew buffer of the
first ECO round delays its registers only up to the latest sink of that time, and the routes after it move the tree.
Where a register behind such a buffer arrives more than 0.57 ns after the earliest ``core_clk`` sink at slow, the
buffer is taken out if the register's setup keeps 0.1 ns over the buffer's delay, the hold of the paths that it
launches keeps 0.05 ns over it at slow and at fast, and the register's clock stays at or after the earliest sink.
Only the net that the buffer drove from, and any net that the route report of the slow-net round's block names, is
routed again (runs/run_z.rst).

Test
----

Every flop is a scan flop. Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the ``host_clk`` flops, so no chain
crosses a domain. In shift mode the clock gates are opened by their test enable and the synchronized resets are
bypassed by their input pins. ``scan_in[7]`` and ``scan_out[7]`` are timed on ``host_clk``, the other scan ports on
``core_clk``. ``scan_en`` is timed on both clocks in shift mode, because it switches every flop and clock gate between
shift and capture.

The RTL carries the scan ports, with ``scan_out`` tied low. Flops become scan flops after the power grid, and the
chains are stitched after global placement, by location. The ``core_clk`` flops are cut into seven bands of equal count
from south to north, each taken in a serpentine from west to east, because the ``scan_in`` pins lie at the south-west
and the ``scan_out`` pins in the eastern south channel. Chain 7 holds the ``host_clk`` flops. The two stages of every synchronizer
stay next to each other on one chain, so that no chain ends on a first stage.
