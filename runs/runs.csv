run,stage reached,WNS,TNS,hold,overflow,DRC count,area
first_placement,global route estimate (adjustment 0.2),-7.946,-8129.269,0.346,28614,-,510730
mapping_buffers_kept,placement,-9.762,-7380.9,-,-,-,-
mapping_buffers_removed,placement,-10.952,-7418.8,-,-,-,-
side_macro_orientation_r90_r270,power grid (PDN-0233),-,-,-,-,-,-
pocket_blockages_none,legalized global placement and global route (adjustment 0.2),-,-,-,15142,-,-
pocket_blockages_soft,legalized global placement and global route (adjustment 0.2),-,-,-,8000,-,-
previous_flow,global route estimate (adjustments 0.45 0.35 0.1),-6.698,-1194.875,0.340,20415,-,535368.5
previous_flow_stock_adjustment,global route estimate (adjustment 0.2),-6.698,-1194.875,0.340,9727,-,535368.5
timing_repair_6_threads,global route estimate (adjustments 0.45 0.35 0.1),-2.820,-136.231,0.334,10747,-,535979.0
timing_repair_stock_adjustment,global route estimate (adjustment 0.2),-2.820,-136.231,0.334,2605,-,535979.0
committed_flow,global route estimate (adjustments 0.45 0.35 0.1),-2.820,-136.231,0.334,10747,-,535979.0
delay_mapping_with_abc_buffers,placement,-0.023,-0.081,0.350,-,-,555763.0
delay_mapping,placement,-0.012,-0.038,0.340,-,-,556732.7
nf_mapping,placement,-0.586,-6.185,0.336,-,-,533292.7
delay_mapping_max_fanout_20,placement,-0.051,-0.124,0.340,-,-,562981.2
delay_mapping_routability_driven,placement,-0.151,-0.587,0.346,-,-,558918.5
delay_mapping_timing_driven_kept_buffers,placement,0.072,0.000,0.268,-,-,-
committed_flow_chains_timing_driven,placement,-0.065,-0.065,0.226,-,-,567365.0
first_full_pass,detailed route (2 iterations; slack and hold from global route),-1.201,-59.486,0.026,34676,292498,691964.9
floorplan_committed_5_threads,placement (overflow at the congestion estimate of 5 passes),-0.065,-0.065,0.226,20959,-,567365
floorplan_routability_driven,placement (overflow at the congestion estimate of 5 passes),-0.258,-0.662,0.348,28654,-,568408
floorplan_side_channel,placement (overflow at the congestion estimate of 5 passes),-0.004,-0.004,0.338,31737,-,570975
floorplan_side_channel_routability_driven,placement (overflow at the congestion estimate of 5 passes),-2.421,-98.776,0.248,87203,-,573390
floorplan_side_channel_no_pockets,placement (overflow at the congestion estimate of 5 passes),0.003,0.000,0.221,33587,-,574229
floorplan_orientation,placement (overflow at global route after the tree),-0.008,-0.013,0.298,79515,-,557217
floorplan_orientation_no_pockets,placement (overflow at the congestion estimate of 5 passes),-0.185,-0.519,0.338,34944,-,574841
floorplan_orientation_margin_150,placement (overflow at the congestion estimate of 5 passes),-0.015,-0.015,0.275,25604,-,568744
floorplan_orientation_routability_driven,placement (overflow at the congestion estimate of 5 passes),-0.329,-2.693,0.244,32735,-,560042
floorplan_orientation_corner_pockets_open,placement (overflow at the congestion estimate of 5 passes),-0.216,-0.583,0.214,33842,-,-
floorplan_orientation_side_channel_no_pockets,placement (overflow at global route after the tree),-0.142,-0.147,0.215,48961,-,574013
floorplan_orientation_side_channel_margin_150,placement (overflow at global route after the tree),-0.120,-0.240,0.231,46006,-,571412
floorplan_halo_40,global route after the tree (slack and hold after repair),-1.459,-149.023,-0.009,19413,-,569267
floorplan_halo_40_orientation,placement (overflow at global route after the tree),-0.252,-0.311,0.300,32210,-,558175
floorplan_area_mapping,placement (overflow at the congestion estimate of 5 passes),-1.124,-48.305,0.321,20296,-,546025
second_full_pass,sign-off (2 route iterations; slack and hold from sign-off),-3.464,-516.4,0.014,35534,43659,692932
two_row_a,detailed placement failed (DPL-0036 on 18 cells in channels and halos),-,-,-,-,-,-
two_row_b,tree and global route (density 0.60; setup and hold after the tree's repair; overflow without the trunk rule),0.087,0.000,0.042,4468,-,-
two_row_c,tree and global route (density 0.45; overflow without the trunk rule),-0.429,-0.850,0.052,232,-,644942
two_row_d,tree (drivers 120 um apart; overflow at met1 0.30 and met2 0.20 with the trunk rule),-0.358,-0.705,0.051,0,-,644723
two_row_e,global route with the trunk rule; legalization after antenna repair failed (DPL-0036 on decap and diodes),-,-,-,0,-,-
two_row_f,global route with the trunk rule; legalization after antenna repair failed again (inclusive fences),-,-,-,0,-,-
two_row_g,global route with the trunk rule (slack and hold after repair; worst path the gate averager's leg fractions),-2.651,-43.125,0.046,0,-,-
two_row_h,detailed route of run G stopped after 9 iterations (7714 violations left; slack and hold from global route),-2.651,-43.125,0.046,0,7714,-
density_030_i,detailed route clean at 6 threads (slack and hold from global route; trial folder),-1.534,-31.051,0.054,0,0,738094
eco_k,sign-off of the ECO at 8 threads (slack by sign-off; 13 open nets of split tree cells; antenna 4 nets),-1.474,-31.380,0.048,0,0,742522
grt_canary_k,global route of run K's tree with setup repair called while it gains (4 threads; trial folder),-0.938,-8.083,0.048,0,-,-
route_l,detailed route of run L at 8 threads (slack and hold from global route after six repair calls),-0.652,-2.173,0.056,0,0,741467
eco_l_round1,first ECO round of run L (ECO's own extraction at sign-off's corners; two clones on a 370 um net),-5.315,-27.175,0.026,-,0,-
eco_l_round2,second ECO round of run L after its reroute (separate extraction; stopped in the antenna rounds),-3.094,-109.976,0.043,-,0,-
grt_m_first,global route of run M's two-root tree at 8 threads (stopped: EST-0005 after antenna repair on a congested incremental route),-0.555,-,-,0,-,-
route_m,detailed route of run M at 8 threads (slack and hold at slow and fast from global route after a full route again),-0.613,-4.779,-0.139,0,0,741437
eco_trial_l,first ECO round with placement estimates under the extraction on run L's routed block (4 threads; trial folder),-1.208,-25.375,0.046,-,0,-
eco_m_round1,first ECO round of run M (ECO's own extraction at sign-off's corners),-0.754,-4.037,0.030,-,0,-
eco_m_round2,second ECO round of run M after four antenna rounds (ECO's own extraction),-0.380,-1.090,0.008,-,0,-
signoff_m,sign-off of run M at 8 threads (SIGNOFF OPEN; slack and electrical open; --release FAIL),-0.387,-1.120,0.047,0,0,644085
trunks_first_l,trunks-first detailed route on run L's global route (trial folder; second pass stopped at 5 iterations; 477 trunk misses),-,-,-,-,3668,-
grt_n,global route of run N after repair (branch buffers on six area buffers; no second full route),-0.618,-3.999,-0.007,0,-,-
eco_n_round1,first ECO round of run N (tree balanced on the extraction; ECO's own extraction),-1.908,-17.076,-0.034,-,0,-
eco_n_round2,second ECO round of run N (ECO's own extraction; 1 antenna net left),-2.169,-10.734,0.015,-,0,-
signoff_n,sign-off of run N at 8 threads (SIGNOFF FAIL; antenna and clocks failed; slack and electrical open),-2.171,-10.78,0.048,0,0,639422
eco_n2_round2,second ECO round of run N2 with 20 detoured nets buffered (ECO's own extraction; 2 antenna nets left),-0.528,-2.707,0.026,-,0,-
signoff_n2,sign-off of run N2 at 8 threads (SIGNOFF FAIL; antenna failed; slack and electrical open),-0.531,-2.72,0.060,0,0,639672
eco_o_pass1_incremental,first ECO pass of run O at 0ef2993 (incremental route of 1204 nets stopped on DRT-1231; the fallback full route kept 15210 violations; make stopped),-,-,-,-,15210,-
eco_o_pass1,first ECO pass of run O at 8015240 (81 wide nets split; every net routed again; ECO's own extraction; 0 antenna nets; 29 slew pins),-2.233,-44.600,-0.018,-,0,-
eco_o_pass2,second ECO pass of run O at e467af4 (untouched clock nets' wires kept; ECO's own extraction; 0 antenna nets; 5 slew pins),-0.439,-3.987,-0.208,-,0,-
signoff_o,sign-off of run O at 8 threads (SIGNOFF FAIL; routing lvs drc parasitics failed on 110 open clock nets; antenna row stale; slack and electrical open),-0.447,-4.194,-0.206,0,283,644330
eco_o2_pass2,second ECO pass of run O2 at 55e28cb on run O's first pass (every net routed again; ECO's own extraction; 0 antenna nets; 8 slew pins),-0.643,-4.694,0.001,-,0,-
signoff_o2,sign-off of run O2 at 8 threads (SIGNOFF FAIL; antenna failed on the stale pending row only; slack and electrical open),-0.649,-4.834,0.058,0,0,644230
eco_q_fix_trial,"trial of the closing ECO round at 32efdbb on a copy of run O2's second pass (9 slow nets buffered, 57 cells changed, 183 nets rerouted; routed to 0 violations at the fourth attempt after DRT-1231 on 5 reset pins, 24 antenna nets; machine replaced during antenna repair, no result)",-,-,-,-,0,-
trunk_hold,"study on run R's 8_grt.odb at 32efdbb: trunks routed alone on met3 and met4 (402 nets, 0 trunk misses, 10 router violations), other nets routed around them held as special wiring to 0 violations, router stopped with signal 11 writing the route back",-,-,-,-,10,-
eco_r_pass2,"second ECO pass of run R, clean make signoff at 32efdbb (every net routed again; flow's own extraction; 0 antenna nets; 11 slew pins)",-0.384,-3.106,0.043,-,0,-
eco_r_fix,"closing ECO round of run R at 32efdbb (11 slow nets buffered, 85 cells changed, 275 nets routed again in 5 route sessions after DRT-1231 on 6 reset pins; 0 antenna nets; 0 slew pins; flow's own extraction; hold broken on scan hops; sign-off stopped before the end found 211 nets with no or partial parasitics, setup -0.204 ns, electrical met)",-0.201,-0.601,-0.159,-,0,-
eco_r2_fix,"closing ECO round of run R2 at 52c77e2 on run R's second pass (trunk nets routed again from their guides; 85 cells changed, 275 nets routed again in 3 route sessions after DRT-1231 on 4 reset pins; 0 antenna nets; 0 partially annotated drivers; flow's own extraction)",-0.326,-1.182,0.046,-,0,-
r2_signoff,"sign-off of run R2's final database at 52c77e2: SIGNOFF FAIL, 26 passed, slack open (11 endpoints), electrical failed only on the stale pending row and passes without it; clocks, parasitics, routing, DRC, LVS, antenna pass",-0.332,-1.248,0.072,-,0,644103
eco_s_fix2_rsz,"second closing round at 3fa8424 on run R2's first round: setup repair stopped with RSZ-0074 on net _08617_ (buffer tree from the global router's routes); a guides pre-step before it routed no net and was dropped",-,-,-,-,-,-
s_fix,"run S at 37731a7 on run R2's second pass: first closing round again (setup repair without buffering; 82 cells changed, 271 nets routed again) and second round (14 cells, 69 nets); flow's own extraction after the second round",-0.126,-0.278,0.050,-,0,-
s_signoff,"sign-off of run S's final database (second closing round) at 37731a7: SIGNOFF FAIL, 26 passed; slack open (3 endpoints); electrical failed only on the stale pending row",-0.133,-0.302,0.072,-,0,644169
t_fix3,"run T at 13de60c: third closing round on run S's second (10 cells, 49 nets; flow's own extraction)",-0.034,-0.034,0.052,-,0,-
t_signoff,"sign-off of run T's final database at 13de60c: SIGNOFF OPEN, 27 passed; slack open (1 endpoint); own checks stopped",-0.044,-0.044,0.072,-,0,644220
u_fix4,"run U at 1857e06: fourth closing round on run T's third (pin swaps on 3 instances, 6 nets and the 446 trunk nets routed again; flow's own extraction)",0.054,0.000,0.044,-,0,-
u_signoff,"sign-off of run U's final database at bdfbb07 (setup pending row removed): SIGNOFF PASS, 28 passed; own checks: clock tree misses at slow (0.776 ns skew, 3.594 ns insertion), trunks 433 misses on 447",0.045,0.000,0.072,-,0,644225
trunk_hold_def,"study on run R's 8_grt.odb (the copy in run U's folder) at 88ffc76 plus the study scripts: trunks routed alone on met3 and met4 (402 nets, 10 router violations), held block read from DEF, other nets routed around them to 0 violations in 13 iterations, spliced back: trunk check PASS 402 nets 0 misses, 0 unrouted nets, 514 antenna nets; slow corner on its own max-RC extraction before any ECO (core_clk spread 0.881 ns against 0.689 on run R's 9_route.odb at -1.120 ns)",-0.872,-15.198,0.090,-,10,-
clock_step_u,"trial at 88ffc76 plus the study scripts: fifth closing round with a clock step on run U's fourth (91 tree cells changed, 94 delay cells; 366 nets and the 402 trunks routed again, 0 router violations, 0 antenna nets; flow's own extraction): core_clk at slow 2.934 to 3.526 ns (skew 0.592), clock-pin slew at typical 0.1928 ns on 96 pins over 0.135; not signed off",0.014,0.000,0.049,-,0,-
v_signoff,"run V: make signoff from an empty folder at 88ffc76 (to the first timing pass) and 4cc0110 (to the end), every report equal to runs R to U: SIGNOFF PASS, 28 passed; own checks: clock tree misses at slow (0.776 ns skew, 3.594 ns insertion), trunks 433 misses on 447",0.045,0.000,0.072,-,0,644225
v_release,"signoff run --release on run V's databases from a clone at 4cc0110 with the locked files beside it: SIGNOFF PASS, 30 passed (lock and record among them)",0.045,0.000,0.072,-,0,644225
w_signoff,"run W: make signoff of the repaired RTL from an empty folder at 2eb9e9e, 2dbd73d, 73a4c7e and 36174c4 (closing rounds with the clock-pin slew step, slow-net round): SIGNOFF PASS, 28 passed; own checks: clock tree misses at slow (0.957 ns skew, 3.769 ns insertion), trunks 439 misses on 448",0.064,0.000,0.078,0,0,679278
w_release,"signoff run --release on run W's databases from a clone at 0686643 with the locked files beside it: SIGNOFF PASS, 30 passed (lock and record among them)",0.064,0.000,0.078,-,0,679278
x_first,"run X first start at 8c8bf40 (repaired machine model, strap-end supply pins): clock tree stage, setup at slow after repair; stopped, star limit and divider start in one cycle",-1.451,-30.810,0.145,-,-,-
x_cts,"run X second start at da76469 (star limit registered): clock tree stage, setup at slow after repair, core_clk skew 0.568 ns",0.081,0.000,0.137,-,-,741275
x_grt,"run X at da76469: global route, before the detailed route and the restart at c8d5e5b",-0.156,-1.989,-0.023,0,-,-
y_second_pass,"run Y at 923d7be: second timing pass (full route), before the closing rounds",-0.138,-0.748,0.039,-,0,-
y_rounds_923d7be,"run Y: four closing rounds and the slow-net round of the flow of 923d7be; sign-off at 2275b3a SIGNOFF FAIL on setup (13 endpoints) and slew (5 pins up to 1.303 ns), the legalizer having moved upsized cells up to 184 um",-0.173,-1.631,0.087,-,0,-
y_rounds_put_back,"run Y: closing rounds again from the second pass at 7550c39 (resized cells moved over 10 um put back), fourth round",-0.028,-0.037,0.045,-,0,-
y_room_10um,"run Y: fourth closing round at b9703de (10 um of room around far-moved resized cells), on the flow extraction",-0.015,-0.022,0.047,-,0,-
y_room_25um,"run Y: fifth closing round at 68c3c40 (25 um of room), reverted: a new worst path from u_step_ctrl.ms_slot[2]",-0.025,-0.033,0.055,-,0,-
y_path_buffer,"run Y: slow-net round at b5cfc47 buffering the maj3_1 of the worst path (buf_8 at its driver), reverted: the maj3_1 still drove 0.023 pF and the other endpoint behind it fell to -0.038 ns",-0.038,-0.038,0.054,-,0,-
y_signoff,"run Y final database (fourth closing round at b9703de, no slow net): make signoff SIGNOFF FAIL, 28 passed, slack failed (2 of 18100 endpoints); clock tree at slow skew 0.607 ns, insertion 3.444 ns; trunks 453 misses on 477; IR 0.235% VPWR",-0.014,-0.020,0.077,0,0,701993
z_round4_probe,"run Y's third-round database, fourth closing round at f307651 (decap room) alone, on the flow extraction; a probe, not the product",0.013,0,0.045,-,0,-
z_rounds,"run Z: closing rounds from run Y's second pass at f307651 (decap room): round 1 +0.041 ns, round 2 +0.100 ns, rounds 3 and 4 and the slow-net round found nothing open",0.100,0,0.044,-,0,-
z_signoff_no_trim,"run Z before the clock trim (flow of f307651, pending list of b163ed1): make signoff SIGNOFF PASS, 28 passed; clock tree at slow skew 0.621 ns, insertion 3.458 ns (missed); trunks 453 misses on 477",0.099,0,0.087,0,0,-
z_signoff,"run Z final database (clock trim at 3b51ed4 took out skew_1328156): make signoff SIGNOFF PASS, 28 passed; clock tree at slow skew 0.560 ns, insertion 3.397 ns (met); trunks 452 misses on 476; IR 0.235% VPWR",0.094,0,0.087,0,0,701968
aa_eco,"run AA: make signoff from an empty folder at 39d4bc5 (closing-round files of 5a5563e), stopped in the first timing pass; first ECO round, every figure equal to run Y's",-0.246,-0.782,0.043,-,0,-
ab_eco,"run AB: make signoff from an empty folder at 9ee2723 (injection repair), stopped in the first timing pass; first ECO round",-0.482,-2.019,0.023,-,0,-
ac_eco_pass,"run AC: make signoff from an empty folder at ffc15c5 and, from the clock tree on, 8803878 (router on 14 threads), stopped in the second timing pass; first timing pass after its full route",-1.152,-3.802,0.023,-,0,-
