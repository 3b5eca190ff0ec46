Karakol-RMC release notes
=========================

Release 3.0.4
-------------

Karakol-RMC 3.0.4 mends the release order of release 3.0.3 for a port that takes every answer.
Release 3.0.3 let a bank pass a port after 32 cycles with a release pending for it and no release
turn. That also came to a port whose own hits kept its release queue full, and the other port's
younger request for a page then left the bank before this port's older one, although both response
ports took every answer. Both outlines take the change: release 3.0.4 in the customer's L, and
release 3.0.4W in W's (release notes of derivative W). Both levels are laid out again. ``ID`` reads
0x524D4303, as in release 3.0.

The figures of these notes come from the record build, ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make
signoff`` in a clean clone of commit 8577737 on an empty build, and from its build. The final DEFs have the digests of
``runs/release-3.0.4.digests``. The run record "Release 3.0.4" gives the runs that led to the
layouts and the ``make signoff`` run from a clean checkout that confirmed them.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* A bank passes a port only while that response port holds an answer and is not ready: once it has
  had a release ready for the port, with no release turn for it, in 32 cycles in which
  ``rspN_valid`` was 1 and ``rspN_ready`` 0 (Karakol-RMC interface, "Where requests meet"). A port
  that takes every answer is never passed. With both response ports taking every answer, the
  requests of one page are therefore released in acceptance order across both ports, port 0's
  counting as older when both were accepted in one cycle, for every mix of hits and misses.
* A held port is still passed, so the other port's requests behind a held port's requests are
  answered once their fills have come while the held port stays held. Each answer carries the entry
  that its group held when it left its bank, and ``UPD_SEQ`` keeps its rule.
* The entry budget, the number of requests that a port takes before ``reqN_ready`` falls, the
  bank's hold at 31 of its 40 entries, the hit latency of 9 cycles from every bank, the release
  queue, its turns and credits are those of release 3.0.3.
* Every view is new, the bank's and the top's, and so are the scan chains of both levels, so you
  generate the test patterns again from the netlists of release 3.0.4. The bank's LEF has two pins
  more, ``rsp_held[1:0]``, after its scan pins.
* The clock arrivals at the port registers are those of release 3.0.4 (Karakol-RMC integration
  notes, "Clock arrival by corner"), ``clk`` 18.5 ps later at SS than in release 3.0.3: balance
  your trees to them.

What changed
~~~~~~~~~~~~

* Each egress flags the cycles in which its response register holds an answer and the port is
  not ready, one edge later. The flag reaches every bank through its row tap on the bank's new
  inputs ``rsp_held[1:0]``, three edges after the cycle in all, and a bank counts toward its pass
  of port p only the cycles in which p's flag is set (Karakol-RMC design plan, "Releases and the
  response register"). The bank takes the pins as a group of their own after the scan pins, so
  every pin of release 2.1 keeps its place, with the control inputs' budget of 370 ps.
* The bench's ``release_starve`` run ends with a release-order case, also run alone as
  ``+test=release_order``, with each port in turn sending a hit stream after its older miss of a
  page. On the sources of release 3.0.3 it fails for both ports, with the older request's answer
  carrying the update's entry.
* W's top fences its table port's head registers by their pins, covers its registers with spare
  groups again after the row taps' regions, and mends bank input budgets and its last setup paths
  by ECO in the finishing stage (release notes of derivative W).
* ``make gating-prove`` takes this change as a second patch on the sources before the gates
  (``tests/gating/miss_buffer_held.patch``).

Measured figures against release 3.0.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.3
     - Release 3.0.4
   * - Top: setup at SS, hold at FF (``func``)
     - +43.7 / +9.0 ps
     - +31.7 / +7.4 ps
   * - Bank: setup at SS, hold at FF
     - +31.3 / +10.1 ps
     - +37.7 / +10.4 ps
   * - Flat timing across both levels, ``func`` and ``shift``
     - +31.3 / +9.0 ps, +4.64 ns / +9.0 ps
     - +31.7 / +7.4 ps, +4.65 ns / +7.4 ps
   * - Bank budgets, least margin in ``func`` in all eight contexts
     - +52.9 ps setup, +11.7 ps hold
     - +18.7 ps setup, +20.7 ps hold
   * - Power on the workload run at TT, the block and each bank
     - 180.11 mW, 20.37 mW
     - 180.69 mW, 20.44 mW
   * - Top standard-cell area
     - 5,200.2 um² (goal 5,400 um²)
     - 5,247.2 um² (goal 5,400 um²)
   * - Bank standard-cell area
     - 4,130.3 um² (goal 4,141 um²)
     - 4,133.9 um² (goal 4,141 um²)
   * - Static IR drop, worst rail, at the top and in a bank
     - 1.46% and 0.31%
     - 1.15% and 0.34%
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863

Limits of release 3.0.4
~~~~~~~~~~~~~~~~~~~~~~~

* The bank's standard cells take 4,133.9 um², 292.4 um² (7.6%) over release 3.0's goal of
  3,841.5 um², and W's bank 4,100.9 um², 192.9 um² (4.9%) over W's goal of 3,908 um². The goals
  were raised to 4,141 um² and 4,213 um² in release 3.0.3 for the release order's registers, and
  both banks meet the raised goals. The top's 5,247.2 um² misses release 3.0's goal of 5,050 um²
  in the same way, against a goal raised to 5,400 um² for the entry budget of release 3.0.2.
* The bank is laid out again, so its open items of release 3.0 are measured anew: the E3 to E4
  setup margin, the SRAM address of a fill's or an update's work, is +80.7 ps at SS against
  93.9 ps in release 2.2, newly 3.2 ps beyond the 10 ps allowed; the E4 to E5 setup margin is
  +88.8 ps against 112.3 ps; and the hold repair puts 9 hold buffers on SRAM pins against 2 in
  release 2.2. The E4 to E5 hold margin at FF, +172.8 ps, is met again.
* The synthesized bank fills 55.7% of its outline, over the 54% that fixed the outline at RTL
  freeze. The outline is frozen, so the floorplan check's band stands at 53%-56%.
* The gating proof takes this change as a patch on the sources before the gates, so it shows the
  clock gates equal to the patched sources and says nothing of the change itself, which the bench
  checks.
* The metal-only stage and the ECO scripts of ``tests/cases/`` were qualified on release 3.0's
  layouts and run at commit 5c0b62d, the last commit whose flow builds them; they are not qualified
  on 3.0.4.
* The top's LEF has no ``OVERLAP`` geometry, as in release 3.0.
* Every other limit of release 3.0 below stands, with the bank's figures of release 3.0.4 where
  they name the bank's timing.

Release 3.0.3
-------------

Karakol-RMC 3.0.3 mends the case that release 3.0.2 left open, in which requests of one port for
pages whose older request waited for the other port, held not ready, could keep a bank on hold
until the held port took answers (Karakol-RMC design review, finding F4). The repair is in the
bank's miss buffer, and the top's sources are those of release 3.0.2. Both outlines take the
change: release 3.0.3 in the customer's L, and release 3.0.3W in W's (release notes of derivative
W). Both levels are laid out again, so the bank is no longer that of release 3.0. ``ID`` reads
0x524D4303, as in release 3.0.

The figures of these notes come from the release run, ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4 make
signoff`` in a clean clone of commit 047620e, which gave SIGNOFF PASS at ``rmc_bank``,
``rmc_top``, ``rmc_bank_w`` and ``rmc_top_w`` with 32 of its 33 steps
passed, all but ``mutant-proofs``, and from its build. The final DEFs have the digests of
``runs/release-3.0.3.digests``. ``make signoff`` in a clean clone of commit c754f41, whose sources
and layout scripts are those of 047620e, passed all 33 steps with the same final DEFs, the mutant
proofs among them. The run record "Release 3.0.3" gives the runs that led to the design and the
layouts.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* No request of one port waits any longer for the other response port, held not ready, to take
  answers. The other port's requests for pages whose older request waits for the held port are
  answered once their fills have come and their bank has passed the held port, which it does after
  it has had a release ready for that port for 32 cycles with no release turn (Karakol-RMC
  interface, "Where requests meet"). You may let a consumer that holds one response port wait on
  the other whatever pages the two ports share.
* With both response ports taking answers, the requests of one page are released in acceptance
  order across both ports, as before, except where a port's own hits keep its release queue full:
  such a port is passed too, which release 3.0.4 mends (limits below). Once a bank has passed a port, the other port's younger
  requests for a page leave before that port's older ones, which leave later in their own order.
  Each answer carries the entry that its page's group held when it left its bank, so a passed
  request that leaves after an update carries the update's entry and the other port's younger
  request, released before the update, the older one. ``UPD_SEQ`` keeps its rule.
* The entry budget, the number of requests that a port takes before ``reqN_ready`` falls, the
  bank's hold at 31 of its 40 entries, the hit latency of 9 cycles from every bank, the release
  queue, its turns and credits are those of release 3.0.2.
* Every view is new, the bank's and the top's, and so are the scan chains of both levels, so you
  generate the test patterns again from the netlists of release 3.0.3.
* The clock arrivals at the port registers are those of release 3.0.3 (Karakol-RMC integration
  notes, "Clock arrival by corner"): balance your trees to them.

What changed
~~~~~~~~~~~~

* The miss buffer links the requests of each port in a group in acceptance order and releases a
  request only when it heads its own port's list. A request that joins a group holding requests
  of the other port records the youngest of them and waits until it has left the bank (Karakol-RMC
  design plan, "Releases and the response register").
* Each bank counts, for each port, the cycles in which it shows a release pending for the port
  with no turn for it. At 32 it passes the port: every request of the other port whose fill has
  come stops waiting for that port's older requests, for good.
* Each parked entry gains a 6-bit pointer and a wait flag, each group a member flag for each port,
  and each bank two 6-bit pass counters, about 340 registers a bank. The bank's standard-cell area
  goal rises from 3,841.5 um² to 4,141 um² for them (Karakol-RMC design plan, "Bank
  area").
* The assertion ``wait_on_parked`` checks in every bench run that the older request that a waiting
  request waits for is parked in its group.
* The bench's ``release_starve`` run ends with a held-port-behind case, also run alone as
  ``+test=held_port_behind``, each port held in turn, which fails on release 3.0.2 with
  46 errors. In the second phase of the held-port-parked case the other port's
  two requests behind the held port's must now be answered while the held port stays held.
* ``make gating-prove`` compares the gated miss buffer with its sources before the gates with this
  change applied to them as a patch (``tests/gating/miss_buffer_pass.patch``).

Measured figures against release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.2
     - Release 3.0.3
   * - Top: setup at SS, hold at FF (``func``)
     - +44.0 / +13.4 ps
     - +43.7 ps / +9.0 ps
   * - Bank: setup at SS, hold at FF
     - +25.3 / +9.3 ps (the layout of release 3.0)
     - +31.3 ps / +10.1 ps
   * - Flat timing across both levels, ``func`` and ``shift``
     - +25.3 / +9.3 ps, +4.68 ns / +9.3 ps
     - +31.3 ps / +9.0 ps, +4.64 ns / +9.0 ps
   * - Bank budgets, least margin in ``func`` in all eight contexts
     - +4.2 ps setup, +18.2 ps hold
     - +52.9 ps setup, +11.7 ps hold
   * - Power on the workload run at TT, the block and each bank
     - 178.01 mW, 20.09 mW
     - 180.11 mW, 20.37 mW
   * - Top standard-cell area
     - 5,279.6 um² (goal 5,400 um²)
     - 5,200.2 um² (goal 5,400 um²)
   * - Bank standard-cell area
     - 3,831.3 um² (goal 3,841.5 um²)
     - 4,130.3 um² (goal 4,141 um²)
   * - Static IR drop, worst rail, at the top and in a bank
     - 1.13% and 0.38%
     - 1.46% and 0.31%
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 cycles, 1,863

Limits of release 3.0.3
~~~~~~~~~~~~~~~~~~~~~~~

* A bank passes a port that takes every answer when that port's own hits keep its release queue
  full, and the other port's younger request for a page then leaves before that port's older one,
  which can carry an update's entry. Release 3.0.4 passes only a port whose response port refuses
  answers.
* The bank's standard cells take 4,130.3 um², 288.8 um² over release 3.0's goal of 3,841.5 um²
  (W's 4,057.4 um² against 3,908 um²); the goals were raised to 4,141 um² and 4,213 um².
* The bank is laid out again, so its open items of release 3.0 are measured anew: the E4 to E5
  setup margin is +84.2 ps at SS against 112.3 ps in release 2.2, and the hold repair puts 8 hold
  buffers on SRAM pins against 2 in release 2.2. The E4 to E5 hold margin at FF, +165.6 ps against
  2.2's +176.9 ps, now also misses the 10 ps allowed, by 1.3 ps.
* The synthesized bank fills 55.6% of its outline, over the 54% that fixed the outline at RTL
  freeze. The outline is frozen, so the floorplan check's band rose from 53%-55% to 53%-56%.
* The gating proof takes this change as a patch on the sources before the gates, so it shows the
  clock gates equal to the patched sources and says nothing of the change itself, which the bench
  and the assertion ``wait_on_parked`` check.
* The metal-only stage and the ECO scripts were qualified on release 3.0's layouts and run at
  commit 5c0b62d, the last commit whose flow builds them; they are not qualified on 3.0.3.
* The top's LEF has no ``OVERLAP`` geometry, as in release 3.0.
* Every other limit of release 3.0 below stands, with the bank's figures of release 3.0.3 where
  they name the bank's timing.

Release 3.0.2
-------------

Karakol-RMC 3.0.2 mends the case that release 3.0.1 left open, in which a response port held not
ready stopped the other request port once the held port's misses had filled a bank's parked
entries. Both outlines take the change: release 3.0.2 in the customer's L, and release 3.0.2W in
W's (release notes of derivative W). The tops are laid out again; the banks' layouts are those of
release 3.0 and 3.0W byte for byte. ``ID`` reads 0x524D4303, as in release 3.0.

The figures of these notes come from the release run, ``SIGNOFF_RELEASE=1 make signoff`` in a
clean clone of commit bce9668, which gave SIGNOFF PASS at ``rmc_bank``, ``rmc_top``,
``rmc_bank_w`` and ``rmc_top_w`` with all 33 of its steps passed, and from its build.
The final DEFs have the digests of ``runs/release-3.0.2.digests``. The run record "Release 3.0.2"
gives the runs that led to the design and the layouts.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* A response port held not ready no longer stops the other port: its hits and releases go on,
  except releases of a page whose older request waits for the held port (Karakol-RMC interface,
  "Where requests meet"). You could let a consumer that holds one response port wait on the other,
  within the limit on requests behind the held port's below.
* A request port also takes a request only while every bank has room in the port's entry budget:
  28 of the bank's 40 parked entries, with each request counted as two entries until it is known
  to have led its group (Karakol-RMC interface, "Request ports"). A port that sends misses of new
  pages of one bank takes 27 of them before their fills come, whether or not its response port is
  ready, and ``reqN_ready`` then stays 0 until some of them leave the bank. In release 3.0.1 one
  port could fill a bank to its hold, 31 entries, after which every request of both ports for that
  bank waited.
* A port whose response port is held takes 16 hits, 36 misses of new pages of one bank whose fills
  come 30 cycles after their reads (27 stay parked, 9 fill its release queue and response
  register), or 14 requests that join the other port's groups.
* Requests of the other port that waited behind the held port's requests for their page took
  parked entries of their own. Up to 2 of them in one bank never made it hold; with more the bank
  could hold until the held port took answers (limits below; mended in release 3.0.3).
* The top's views are all new, and so are its scan chains, so you generate the test patterns
  again from the netlist of release 3.0.2. The bank's views are those of release 3.0.
* The clock arrivals at the port registers are those of release 3.0.2 (Karakol-RMC integration
  notes, "Clock arrival by corner"): balance your trees to them.

What changed
~~~~~~~~~~~~

* The dispatch counts, for each port and bank, the port's lookups from their dispatch until they
  leave the bank as a hit or as a release, and those among them that parked as the first request
  of their group. The bank's ``res_merge`` pin, unconnected at the top until now, gives the latter
  through the row taps, and the dispatch lands the row taps' flags in registers before it counts
  them. A port's weight in a bank is two entries for each counted lookup, less one for each that
  led its group (Karakol-RMC design plan, "Entry budget"). The assertion
  ``entries_within_budget`` checks every weight in every bench run.
* The ingress keeps ``ready`` low unless every bank has room in its port's budget for the requests
  of its skid buffer for that bank, the request taken in the cycle and one more, at two entries
  each. The room is found from registers with and without the request taken, and the request
  port's ``valid`` only selects between the two.
* The bench's ``release_starve`` run ends with a held-port-parked case, each port held in turn,
  which fails on release 3.0.1 with 38 errors. ``check_high_chain`` parks its thirty misses from
  both ports.

Measured figures against release 3.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0.1
     - Release 3.0.2
   * - Top: setup at SS, hold at FF (``func``)
     - +45.4 / +9.6 ps
     - +44.0 / +13.4 ps
   * - Bank: setup at SS, hold at FF
     - +25.3 / +9.3 ps
     - +25.3 / +9.3 ps (the same layout)
   * - Flat timing across both levels, ``func`` and ``shift``
     - +25.3 / +9.3 ps, +4.66 ns / +9.3 ps
     - +25.3 / +9.3 ps, +4.68 ns / +9.3 ps
   * - Bank budgets, least margin in ``func`` in all eight contexts
     - +46.3 ps setup, +24.1 ps hold
     - +4.2 ps setup, +18.2 ps hold
   * - Power on the workload run at TT
     - 178.62 mW
     - 178.01 mW
   * - Top standard-cell area
     - 4,945.9 um²
     - 5,279.6 um² (the goal, 5,400 um², rose by 350 um² for the entry budget)
   * - Static IR drop at the top
     - 1.55%
     - 1.13%
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863

Limits of release 3.0.2
~~~~~~~~~~~~~~~~~~~~~~~

* More than 2 requests of the other port waiting behind a held port's requests for their page in
  one bank could make that bank hold until the held port took answers, and the other port's
  requests for that bank then waited too (Karakol-RMC design review, finding F4). No bench case of
  release 3.0.2 sent more than 2. Release 3.0.3 mends it.
* The bank is that of release 3.0, so its open items stand: the E4 to E5 setup margin of +89.7 ps
  at SS against 112.3 ps in release 2.2, and 5 hold cells on the SRAMs' ``ce_in`` pins.
* The metal-only stage and the ECO scripts were qualified on release 3.0's layouts and run at
  commit 5c0b62d, the last commit whose flow builds them; they are not qualified on 3.0.2.
* The top's LEF has no ``OVERLAP`` geometry, as in release 3.0.
* Every other limit of release 3.0 below stands.

Release 3.0.1
-------------

Karakol-RMC 3.0.1 mends a fault of release 3.0's dispatch, by which a response port held not
ready could stop the other request port, and a fault of the top's clock-tree stage, which judged
every bank pin against one budget. Both outlines take the change: release 3.0.1 in the customer's
L, and release 3.0.1W in W's (release notes of derivative W). The tops are laid out again; the
banks' layouts are those of release 3.0 and 3.0W byte for byte. ``ID`` reads 0x524D4303, as in
release 3.0.

The figures of these notes come from the release run, ``SIGNOFF_RELEASE=1 make signoff`` in a
clean clone of commit 752e478, which gave SIGNOFF PASS at ``rmc_bank``, ``rmc_top``,
``rmc_bank_w`` and ``rmc_top_w`` with all 33 of its steps passed, and from its build. The final
DEFs have the digests of ``runs/release-3.0.1.digests``. The run record "Release 3.0.1" gives the
runs that led to the layouts.

What changes for you
~~~~~~~~~~~~~~~~~~~~

* A request port takes a request only while its 16 response credits cover every request in its
  skid buffer and the one that it takes (Karakol-RMC interface, "Request ports"). While its
  response port is held not ready a port takes 16 hits and then holds ``reqN_ready`` at 0, where
  release 3.0 took 18 and then stopped the other port at its next request for one of their pages.
  With a response port that stays ready, a port's credits in flight never exceed the 10 of the
  round trip (Karakol-RMC design plan, "Response credits and queue"), so the rule never lowers
  ``ready`` there, and the hit latency is 9 cycles from every bank.
* A held port's misses still park and give their credits back. Once they leave a bank few free
  parked entries, the bank holds until the held port takes answers, and the other port waits from
  its first request for that bank (below; mended in release 3.0.2).
* The top's views are all new, and so are its scan chains, so you generate the test patterns
  again from the netlist of release 3.0.1. The bank's views are those of release 3.0.
* The clock arrivals at the port registers are those of release 3.0.1 (Karakol-RMC integration
  notes, "Clock arrival by corner"): balance your trees to them.

What changed
~~~~~~~~~~~~

* The ingress keeps ``ready`` low unless its port's credits after the cycle, with their returns,
  exceed the requests in its skid buffer and the one taken in the cycle. A dispatch takes a credit
  and an entry alike, so every request in a skid buffer holds a credit (assertion
  ``credit_covers_skid``). The bench's ``release_starve`` run ends with a held-port case, each port
  held in turn, which fails on release 3.0.
* The top's clock-tree and global-route stages take each bank pin's budget from its group in the
  bank's sign-off files (480 ps for ``upd_*`` and scan inputs, 400 ps for ``way_mask*``, 440 ps for
  ``treq_*`` and scan outputs, 370 and 340 ps for the rest), with the reader that the budget check
  uses. Release 3.0 took 370 and 340 ps for every pin.
* Both stages delay a bank's clock where its outputs miss the hold target with its inputs' hold
  to spare, as well as where its inputs miss setup, so that they pad no output that a delayed
  clock mends: two buffers at most in all, of which the global-route stage adds one at most,
  since the routes read the inputs' hold up to 30 ps above the extracted figure. The top puts 4 padding buffers on the banks' pins
  (release 3.0: 197), and the route stage's hold repair 33 (release 3.0: 151).
* The table port's pop register, which ``tbl_req_ready`` reaches 445 ps into the cycle, stands in
  a small box beside that pin.
* The finishing stage mends, by a hold ECO on the routed database, every end of a top whose hold
  on extracted wires falls under 5 ps. The 3.0.1 top needed none.

Measured figures against release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.0.1
   * - Top: setup at SS, hold at FF (``func``)
     - +42.9 / +11.6 ps
     - +45.4 / +9.6 ps
   * - Bank: setup at SS, hold at FF
     - +25.3 / +9.3 ps
     - +25.3 / +9.3 ps (the same layout)
   * - Flat timing across both levels, ``func`` and ``shift``
     - +25.3 / +9.3 ps, +4.62 ns / +9.3 ps
     - +25.3 / +9.3 ps, +4.66 ns / +9.3 ps
   * - Bank budgets, least margin in ``func`` in all eight contexts
     - +33.7 ps setup, +9.8 ps hold
     - +46.3 ps setup, +24.1 ps hold
   * - Power on the workload run at TT
     - 178.05 mW
     - 178.62 mW
   * - Top standard-cell area
     - 4,966.6 um²
     - 4,945.9 um²
   * - Static IR drop at the top
     - 1.43%
     - 1.55%
   * - Hit latency, lookups per 1,000 cycles
     - 9 from every bank, 1,863
     - 9 from every bank, 1,863

Limits of release 3.0.1
~~~~~~~~~~~~~~~~~~~~~~~

* A held response port's misses can make a bank hold until the port takes answers, which stops the
  other port at its first request for that bank (Karakol-RMC design review, finding F3). Release
  3.0.2 mends it.
* The bank is that of release 3.0, so its open items stand: the E4 to E5 setup margin of +89.7 ps
  at SS against 112.3 ps in release 2.2, and 5 hold cells on the SRAMs' ``ce_in`` pins.
* The metal-only stage and the ECO scripts were qualified on release 3.0's layouts and run at
  commit 5c0b62d, the last commit whose flow builds them; they are not qualified on 3.0.1.
* The top's LEF has no ``OVERLAP`` geometry, as in release 3.0.
* Every other limit of release 3.0 below stands.

Release 3.0
-----------

Karakol-RMC 3.0 is a new base of the 1.25 GHz grade. It holds the function of release 2.2 at every
port, cycle for cycle, and ``ID`` reads 0x524D4303. The top keeps the outline, pins and pin order
of release 2.2 and the bank those of release 2.1, so the block fits your floorplan in place of
2.2. Both levels are laid out again on every layer, with clock gates in front of the SRAMs and of
the registers that change rarely, so the block draws 178.05 mW on the workload run at TT where
release 2.2 drew 277.72 mW. The top puts 197 padding buffers on the banks' pins where release 2.2
put 3,406, and its standard cells take 5% less area (Karakol-RMC design plan, "Release 3.0 new
base").

What changes for you
~~~~~~~~~~~~~~~~~~~~

* Nothing at the ports. Software, the transaction layer, the table side and the migration engine
  see release 2.2 in every cycle, the update hold of invalidate-all included, and only ``ID``
  reads another value. Port budgets, clocks, resets and their minimum lengths are those of 2.2.
* ``reg_clk`` arrives later than in release 2.2, by 20.8 ps at SS and 13.5 ps at FF, more than
  the 10 ps that the release was to hold, so its figures are published anew and you must balance
  your ``reg_clk`` tree to them. ``clk`` arrives within 1 ps of release 2.2 (Karakol-RMC
  integration notes, "Clock arrival by corner").
* Every view and every mask layer is new. The scan chains are stitched again, so you generate the
  test patterns again from the netlist of release 3.0.

.. list-table:: Mean clock arrival at the port registers
   :header-rows: 1

   * - Clock
     - Corner
     - Release 2.2
     - Release 3.0
     - Moved
   * - ``clk``
     - SS
     - 382.9 ps
     - 382.2 ps
     - -0.8 ps
   * - ``clk``
     - TT
     - 299.3 ps
     - 299.3 ps
     - 0.0 ps
   * - ``clk``
     - FF
     - 253.4 ps
     - 253.7 ps
     - +0.3 ps
   * - ``reg_clk``
     - SS
     - 357.2 ps
     - 378.0 ps
     - +20.8 ps
   * - ``reg_clk``
     - TT
     - 257.3 ps
     - 273.5 ps
     - +16.2 ps
   * - ``reg_clk``
     - FF
     - 200.6 ps
     - 214.1 ps
     - +13.5 ps

What changed
~~~~~~~~~~~~

* Each SRAM has a clock gate of its own, behind the project's clock-gate wrapper, enabled by the
  SRAM's ``ce`` and held open by ``scan_en`` in ``shift``. An SRAM is clocked only in the cycles
  that read or write it, 24% of the cycles on the workload run, where the kit's model charged its
  clock pin on every edge.
* Registers with an enable that sat on the ungated clocks have clock gates. In the bank's miss
  buffer 4 of its 1,239 such registers stay on the ungated clock, and in the top's table port,
  update port and register file 61 of 912. A proof shows each gated unit equal to its sources
  before the gates, with ``scan_en`` at 0 (``make gating-prove``).
* Each bank output's budget states the bank's least clock-to-output at FF, 45 ps. The top's
  padding rule and the budget check count it, so the top's padding buffers on the banks' pins
  fall from 3,406 to 197. The budget check had taken a non-zero output minimum with the wrong
  sign, which the minimum of 0 in release 2.2 hid.
* The bank's hold repair keeps 12 ps in hand where the top's keeps 15 ps, so that the bank's cell
  area stays within that of release 2.2 ("Candidate and release layouts").
* The layout counts the port budgets from the sign-off's reference register at each corner: the
  register nearest the slow corner's mean for the late bounds and the one nearest the fast
  corner's mean for the early ones. The flow's final figures come from OpenROAD's own extraction
  and timer, one corner a session, as the sign-off reads them. The router's extraction had read
  10 to 20% more capacitance, and its timer had put the worst paths 10 to 15 ps from the
  sign-off's.
* A port buffer that the flow puts back before the clock tree is the strong SLVT ``BUFx6f`` that
  the timing repair gives setup-critical inputs, since a buffer put back can no longer be sized.
  The RVT ``BUFx2`` put back on ``tbl_req_ready`` in the first trial of the 3.0 sources cost that
  path 27 ps, and the top missed setup there by 1.3 ps.
* Flat timing counts the top's port budgets from the top's own registers, whose arrival these
  notes publish. It had counted them from a mean over the flat bank registers too, which lies
  about 16 ps later and failed a path at ``tbl_req_ready`` that the top's sign-off passed.
* Flat timing reads each level's OpenROAD extraction, so that it agrees with the sign-off, where
  it had read the router's, which puts 10 to 20% more capacitance on short nets. OpenROAD writes
  the top's SPEF under another divider, since the top's flat names hold a slash
  (``u_row1/tap_rel_pending[3]``), and flat timing escapes that slash. It now fails on any driven
  net with a load that carries no parasitics, because an intermediate run of step 2 that read
  those names unescaped left their nets bare and still passed. The flat timing of release 2.2, on
  the router's SPEF, had every net's parasitics.
* Every stage of the flow counts the files that the constraints source among its inputs, so a
  mended constraint file rebuilds every stage that reads it ("Candidate and release layouts").
* The update hold of release 2.2 is in the sources, with its four stages as registers on the core
  reset, so any core reset clears them and the minimum length of ``rst_n`` again has a margin of
  2 cycles.

Candidate and release layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of step 2 were first measured on candidate layouts, built in a working tree of commit
c305b3e. Their synthesis ran while ``constraints/port_reference.tcl`` failed in the synthesis tool's
SDC reader, which could not call ``::clock_arrival::measure``, so both levels were synthesized
without any port budget. The file was mended minutes later, but it was not counted among the inputs
of synthesis, so the working build kept those netlists. Commit 3ab44b5 makes every stage count the
files that the constraints source. A clean build of it, synthesized with the port budgets, missed
the bank's cell area goal, so from commit b17fd02 the bank's hold repair keeps 12 ps in hand instead
of 15 ps. The release layouts are those of a clean build of commit e6997fc, and every figure of
release 3.0 in these notes is theirs. Their final DEFs have the MD5 digests ba2b18fa... (bank) and
26e638a9... (top), and the placed bank's DEF cc14344d..., in full in ``runs/release-3.0.digests``.

.. list-table:: Candidate and release layouts
   :header-rows: 1

   * - Figure
     - Candidate (c305b3e, no port budget in synthesis)
     - Clean build of 3ab44b5
     - Release (e6997fc)
   * - Top, final setup at SS and hold at FF
     - +7.7 / +11.1 ps
     - +42.9 / +6.3 ps
     - +42.9 / +11.6 ps
   * - Bank, final setup at SS and hold at FF
     - +43.3 / +12.5 ps
     - +45.3 / +13.4 ps
     - +25.3 / +9.3 ps
   * - Bank cell area (goal 3,841.5 um²)
     - 3,801.1 um²
     - 3,856.4 um²
     - 3,831.3 um²
   * - Padding buffers on the banks' pins
     - 24
     - 273
     - 197
   * - SLVT share of the bank, the top and the die
     - 2.22%, 19.83%, 4.94%
     - 2.66%, 19.19%, 5.24%
     - 2.55%, 21.11%, 5.56%

With the port budget, synthesis builds the path from ``tbl_req_ready`` into the table port fast
enough that the top keeps +42.9 ps of setup there, where the candidate kept +7.7 ps. The final
figures of all three come from OpenROAD's extraction and timer, which on the candidate equalled
the sign-off's worst setup and hold to 0.1 ps at both levels.

Measured figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of 3.0 come from the release layouts: ``make signoff`` in a clean clone of commit
e6997fc, which gives SIGNOFF PASS at both levels and runs flat timing, ``make check-budgets`` on
the finished top, the padding buffers counted by the top's clock tree and route stages, the cells
of the final layouts, and the power breakdown and timing baselines of the same run (run records
"Release 3.0: where the power goes" and "Baselines of release 3.0"). The goals of power and cell
area were set from the power breakdown of release 2.2, as its figure less 85% of the saving
that the breakdown modelled.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.2
     - Release 3.0
   * - Core clock 800 ps, setup at SS and hold at FF
     - Top: +27.2 / +11.5 ps. Bank: +34.8 / +13.0 ps.
     - Top: +42.9 / +11.6 ps. Bank: +25.3 / +9.3 ps.
   * - Flat timing across both levels, ``func`` setup at SS and hold at FF
     - +14.8 / +12.0 ps, every endpoint timed
     - +25.3 / +9.3 ps (``shift``: +4.62 ns / +9.3 ps), every endpoint timed and every net with
       its parasitics
   * - Bank port budgets closed in all eight placed contexts
     - least margin +59.7 ps setup, +15.1 ps hold
     - least margin +33.7 ps setup (``u_bank2/way_mask[3]``), +9.8 ps hold
       (``u_bank6/upd_entry[6]`` and ``u_bank7/upd_entry[15]``)
   * - Power on the workload run at TT (estimate)
     - 277.72 mW, 32.43 mW in each bank
     - 178.05 mW (goal 195.5 mW), 20.24 mW in each bank (goal 22.3 mW)
   * - Standard-cell area
     - Top 5,241.4 um², bank 3,841.5 um²
     - Top 4,966.6 um² (goal 5,050 um²), bank 3,831.3 um² (goal 3,841.5 um²)
   * - Static IR drop, 2.0% at the top and 1.0% in a bank
     - Top 1.80%, bank 0.47%
     - Top 1.43%, bank 0.38%
   * - Padding buffers on the banks' pins at the top
     - 3,406, 3,387 of them on the banks' outputs
     - 197, 149 of them on the outputs of ``u_bank3`` (145) and ``u_bank1`` (4) and 48 on the
       inputs of ``u_bank6`` (41) and ``u_bank7`` (7) (goal at most 340)
   * - SLVT at most 35% of cells
     - Bank 3.78%, top 17.82%, die 6.13%
     - Bank 2.55% (573 of 22,439), top 21.11% (7,329 of 34,719), die 5.56%
   * - Bank's SRAM paths within 10 ps of release 2.2, setup at SS and hold at FF, no hold cell
       added on an SRAM pin
     - E3 to E4 +93.9 / +22.7 ps, E4 to E5 +112.3 / +176.9 ps, clock gate enables +77.0 /
       +101.7 ps, 2 hold cells on SRAM pins
     - E3 to E4 +132.1 / +20.1 ps, E4 to E5 +89.7 / +173.4 ps (missed at SS), SRAM clock gate
       enables +159.7 / +100.6 ps, 5 hold cells on SRAM pins (missed)
   * - Mean clock arrival, within 10 ps of release 2.2 at SS and FF or published anew
     - ``clk`` 382.9 / 253.4 ps, ``reg_clk`` 357.2 / 200.6 ps
     - ``clk`` 382.2 / 253.7 ps, ``reg_clk`` 378.0 / 214.1 ps, published anew
   * - The same hit latency from every bank
     - 9 cycles, spread 0
     - 9 cycles, spread 0
   * - 1.8 lookups per cycle
     - 1,863 per 1,000 cycles
     - 1,863 per 1,000 cycles
   * - ``ID``
     - 0x524D4302
     - 0x524D4303

The top's worst setup path runs from ``tbl_req_ready`` to ``u_table_port.queue_pop_q``, and the
bank's from ``rel_grant_port_q`` to ``u_miss_buffer.rel_candidate_group[0]``, in the miss buffer's
release choice.

The clock tree stage put 75 of the padding buffers in (30 on the outputs of ``u_bank3`` and 45 on
inputs), and the route stage 122, 115 of them on the outputs of ``u_bank3``. The route stage's
estimate put the return paths of ``u_bank3`` under the padding rule's 20 ps at FF. The top's own
hold repair put 151 further buffers on the banks' outputs, 64 of them on ``u_bank3``, so 348 hold
buffers stand on the banks' pins in all. In release 2.2 and in the candidate every hold buffer on
a bank pin was the padding rule's.

Each change saves about what the power breakdown of release 2.2 modelled for it (run record
"Release 3.0: where the power goes"):

.. list-table:: Power saved against release 2.2 on the workload run at TT
   :header-rows: 1

   * - Change
     - Modelled
     - Measured
   * - SRAM clock gates, a bank
     - 10.15 mW
     - 10.12 mW
   * - Register clock gates of the miss buffer, a bank
     - 1.79 mW
     - 1.44 mW
   * - Register clock gates of the top's table port, update port and register file
     - 1.22 mW
     - 0.98 mW
   * - Hold buffers on the banks' pins
     - 0.39 mW
     - 0.34 mW
   * - The block, the four changes in eight banks and the top
     - 97.12 mW
     - 93.84 mW

The block saves 99.68 mW in all, more than the four changes, mostly because each bank's clock
tree draws 0.51 mW less now that the gated registers and SRAMs no longer load it on every edge.

The SRAM saving is that of the kit's model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the saving comes from the SRAM clock gates, and it is measured on the kit's
``fakeram_256x64`` model, which charges its clock pin on every edge whatever ``ce`` is. A compiled
SRAM that gates its own clock when deselected already draws less than this model in those cycles,
so the saving on silicon is smaller than these figures show. The sign-off also adds the
specification's 3 mW for each SRAM, 96 mW of the block's power, which no change in the block
lowers.

Masks
~~~~~

Every mask layer of release 3.0 is new. It is a new base laid out from its own sources, so no mask
of release 2.2 is reused and no list of differing layers is made. Its spare groups and revision
ties let later fixes of 3.0 be made in the metal and via layers alone.

Limits of release 3.0
~~~~~~~~~~~~~~~~~~~~~

* Every limit of release 2.2 below stands, except the update hold's stages without reset, which
  the sources now reset.
* ``reg_clk`` moved more than the 10 ps that the release was to hold, so a chip tree balanced to
  release 2.2 does not serve release 3.0 (see "What changes for you").
* The SRAM clock gates were to leave the bank's SRAM paths their margins of release 2.2 without
  added hold cells. The read from the SRAM clock pin through the tag check to the E5 registers
  keeps +89.7 ps of setup at SS, 22.6 ps less than in release 2.2, and the hold repair puts 5
  cells on SRAM pins, on the ``ce_in`` pins of the four ways, where release 2.2 had 2. Both miss
  the recovery targets of the plan (Karakol-RMC design review, finding M3), though the paths meet
  timing, and both stand open in the recovery check with their reasons
  (``runs/recovery-open.txt``). The SRAM clock is not the cause, since it reaches the worst path's
  SRAM 5.0 ps earlier than in release 2.2. Against 2.2's worst path (way 1), 3.0's (way 3) gains
  4.0 ps at the SRAM clock and loses 25.8 ps on the way from ``rd_out`` to the register (377.3 ps
  against 351.5 ps), in the tag parity tree. Its worst bit goes through two ``FAx1`` sum outputs and
  an ``XOR2x2`` in series (308.6 ps), where the four levels of 2.2's tree (XOR, XNOR and full-adder
  cells) took 260.5 ps. The cells are RVT in both, from the same sources and synthesis, and no
  repair touches paths that meet by 90 ps. A bound of 700 ps from the SRAMs to the E5 registers
  during the bank's clock tree and route repair raised the four ways to +128.7 ps or more on the
  route stage's estimates, with 150 more SLVT cells, and was not routed or signed off (run record
  "Release 3.0: causes of three open items").
* The hold cells on the ``ce_in`` pins come from the SRAM clock gate, whose enable is the SRAM's
  ``ce``. The ``ce`` driver therefore has two loads, and placement upsized it on ways 1 to 3,
  which made the ``ce`` path 20 to 30 ps faster than in release 2.2, while the SRAM clock moved
  little against the ``ce`` register's clock. The bank's hold repair also pads paths that already
  meet its margin, so it buffered all four ways, though at sign-off only way 1 would miss hold
  without its buffer (-3.2 ps). With the drivers set back to their smallest size in the sign-off's
  session, ways 0, 2 and 3 meet hold without a buffer and way 1 still misses by 1.8 ps, so one
  buffer would remain against release 2.2's two. This was read from the release bank's netlist and
  timing. No bank was laid out again with the smaller drivers, or with a repair that pads only
  paths that miss (run record "Release 3.0: causes of three open items").
* The bank keeps +25.3 ps of setup at SS, 9.5 ps less than in release 2.2, and +9.3 ps of hold at
  FF, since its hold repair keeps 12 ps in hand instead of 15 ps. Flat timing reads the same
  figures on the same paths inside the banks, against +14.8 ps and +12.0 ps in release 2.2.
* The top's own hold repair put 151 hold buffers on bank outputs besides the 197 padding
  buffers, so 348 stand on the banks' pins, about a tenth of release 2.2's 3,406 but over the 340
  that the goal set for padding alone. The recovery check counts the padding rule's buffers only.
  All 151 come from the route stage's repair, on the release, result and parity-error outputs of
  ``u_bank0`` to ``u_bank5``, and none was needed. Without them every such path keeps 37.6 ps or
  more of hold at FF in the sign-off's extraction, and 30.4 ps or more on the route stage's own
  estimate, against a margin of 15 ps. The repair pads paths that already meet its margin. Run
  again on the routed top without the 151, it put 146 back on bank outputs, and with its option
  that pads only missed paths it put 10 buffers in all and none on a bank output. The top was not
  laid out again with that option (run record "Release 3.0: causes of three open items").
* The padding buffers stand mostly on the outputs of ``u_bank3`` (145). In row 1 the top's tree
  parts the return registers from the clock path of ``u_bank2`` and ``u_bank3`` at its second
  level, one level higher than in the other rows, and at FF the return registers of ``u_bank3``
  are clocked 18.6 ps after its edge, against 3 ps or less for the banks of rows 0 and 2. This is
  the likely cause, which no run with a common path confirmed (Karakol-RMC design review, finding
  M5). By the sign-off's extraction every bank pin would keep at least 21 ps of hold at FF without
  any of the 348 buffers (run record "Baselines of release 3.0").
* The bank budgets in all eight contexts are still timed in the router's timer on its own
  extraction of the top, which reads 10 to 20% more capacitance on short nets than the sign-off's.
* The power figures rest on the kit's typical-only SRAM model ("The SRAM saving is that of the
  kit's model"). The sign-off counts every bank at the activity of ``u_bank7`` and leaves glitch
  power out.
* The gated units are proved equal to their sources before the gates with ``scan_en`` at 0 only.
  In the bank 4 enabled registers stay on the ungated clock, and at the top 61.
* The gated sources draw new mutants that the testbench does not kill. In the bank they are 1
  (the clock inverted at one link register's gate in the miss buffer, which loads that register
  half a cycle early), 102 (a way-usable term stuck at 1 in the enable of way 0's SRAM gate) and
  104, and at the top control mutant 93, the former 94. ``make prove-mutants`` proves each equal
  (Mutant proofs, sections "Mutant 1", "Mutant 102", "Mutant 104" and "Mutant 93 of the top").
  The proof of mutant 1 holds ``scan_en`` at 0, and that of 102 assumes lookups only while a bank
  is ready.
* The update hold's bench drains stay at 42 to 53% of the bound, whose terms overlap in time, and
  the bound check of the way-sweep round has not failed in its own round. The mutant of the hold
  stages without reset is killed only by a core reset shorter than the minimum length.
* The pipeline model holds one update in the bank at the command and no spine stage, so an update
  taken at H + 9 that is still on the spine when the banks go idle is covered by the bench alone.
* CI has no equivalence check of the top's synthesized netlist, because the checker gives no
  verdict with several clocks. The sign-off's equivalence check judges the top.
* The metal-only stage is qualified on the release layouts at both levels, with SIGNOFF PASS of
  the changed bank and top and the budgets and flat timing passing on the changed views (run
  record "Metal-only change stage: qualification on release 3.0"). The route case's change leaves
  +16.2 ps of setup at ``u_update_port/ready_q``, so its sign-off fails the record check, which
  allows 16 ps below the recorded +42.9 ps, and passes every other check. The setup repair, which
  places its repeaters every 200 um, was chosen on one wire and tried on the route-setup and route
  cases alone, and it never undoes a round that leaves the change slower. The stage measures its
  30 um reach from the centre of a pin, and none of its cases has a point that is an output port.
* The register gates with superset enables (the miss buffer's request and group flags, the table
  port's head) cut clock power only and keep their registers' enable multiplexers. The miss
  buffer's two service queues (``rmc_service_queue``) have no gate for each slot.
* The top's clock tree gives each bank's clock pin and its row's return registers a common path
  down to the tree's third level, except in row 1. A common path one level further down was not
  tried.

Release 2.2
-----------

Karakol-RMC 2.2 is a metal-only stepping of 2.1. It fixes invalidate-all under a stream of
updates, and it is made in the metal and via layers alone, so it reuses every base mask of 2.1,
its outline, pins and pin order, and the bank as released in 2.1 (Karakol-RMC design plan,
"Release 2.2 update hold during invalidate-all"). ``ID`` reads 0x524D4302.

The fault in 2.1
~~~~~~~~~~~~~~~~

Invalidate-all starts its sweep only in a cycle in which every bank is idle. The update port
takes an update every second cycle at most, and each keeps its bank busy for about ten cycles, so
updates sent to the eight banks in turn, or any stream faster than about one update every ten
cycles, left some bank busy in every cycle. The sweep never started, ``STATUS.INVALIDATING`` stayed
1 and the request ports stayed closed. The 2.1 interface said only that updates could delay the
sweep.

What changed
~~~~~~~~~~~~

* While the dispatch waits for the banks before the sweep, ``upd_ready`` is 0: from the tenth
  ``clk`` edge after the command's write handshake until the sixth edge after the sweep starts.
  Up to five updates can still be accepted in the nine edges after the handshake, and every
  accepted update is applied. ``STATUS.INVALIDATING`` now falls within L + 2P + 16(U + 5) + 500
  core cycles of the write response whatever the update port is offered, with 300 more for a
  ``WAY_MASK`` write during the drain (Karakol-RMC interface specification, "Updates during
  invalidate-all").
* The drain waits on the table side's answers, on ``tbl_req_ready`` and on the response ports
  taking releases, so none of them may wait on the update port, and a response port held not
  ready also holds the update port during an invalidate-all (Karakol-RMC integration notes,
  "Invalidate-all and the update port").
* In the layout, a decode in the hub drives four spare flip-flops up the spine, and one spare
  AO21 spliced in front of the D pin of ``u_update_port/ready_q`` gates the ready register's next
  state. Seven spares and eight spare buffers are used, 15 of the top's 949 spare cells. Two
  revision ties are joined again for 0x02.

Measured figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of 2.2 come from ``make signoff`` in a clean checkout of commit 5c3e780 and the
release runs that followed it (run record "Release 2.2: sign-off and release"). The bank is that
of 2.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.1
     - Release 2.2
   * - Core clock 800 ps, setup at SS and hold at FF
     - Top: +27.7 / +11.5 ps. Bank: +34.8 / +13.0 ps.
     - Top: +27.2 / +11.5 ps. Bank: as 2.1.
   * - Flat timing across both levels, ``func`` setup at SS and hold at FF
     - +15.8 / +11.8 ps, every endpoint timed
     - +14.8 / +12.0 ps, every endpoint timed
   * - Bank port budgets closed in all eight placed contexts
     - least margin +60.7 ps setup, +15.1 ps hold
     - least margin +59.7 ps setup, +15.1 ps hold
   * - Invalidate-all under a stream of updates to the eight banks in turn
     - the sweep does not start within the bound
     - ``STATUS.INVALIDATING`` 0 at 414 cycles against a bound of 932
   * - Base layers, ports, pins, pin order and outline of the 2.1 top
     - (base)
     - equal (the sign-off command's frozen check); no cell added, removed, resized or moved
   * - Mask layers that differ from 2.1
     - (base)
     - 12 metal and via layers (M2 to M7, V1 to V6), no base layer
   * - The same hit latency from every bank
     - 9 cycles, spread 0
     - 9 cycles, spread 0
   * - 1.8 lookups per cycle
     - 1,863 per 1,000 cycles
     - 1,863 per 1,000 cycles
   * - SLVT at most 35% of cells
     - 6.13% of the die
     - 6.13% of the die
   * - Static IR drop, 2.0% at the top and 1.0% in a bank
     - Top 1.80% / 1.66%, bank 0.47%
     - Top 1.80%, bank 0.47%
   * - Power on the workload run at TT (estimate)
     - 277.7 mW
     - 277.7 mW

Masks to re-make
~~~~~~~~~~~~~~~~

A layer-by-layer comparison of the merged GDS files of the 2.1 and the 2.2 top (``make
r22-masks``, an XOR of each layer of the flattened tops) finds these layers different, and every
other layer equal, base layers included. The bank's GDS is that of 2.1.

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons in 2.1
     - Polygons in 2.2
     - XOR area (um²)
   * - M2 (20/0)
     - 3,281,302
     - 3,281,357
     - 0.77
   * - V1 (21/0)
     - 10,415,115
     - 10,415,125
     - 0.03
   * - V2 (25/0)
     - 1,189,783
     - 1,189,808
     - 0.04
   * - M3 (30/0)
     - 2,430,901
     - 2,430,988
     - 2.83
   * - V3 (35/0)
     - 514,246
     - 514,279
     - 0.02
   * - M4 (40/0)
     - 1,057,240
     - 1,057,344
     - 0.77
   * - V4 (45/0)
     - 313,301
     - 313,332
     - 0.02
   * - M5 (50/0)
     - 560,229
     - 560,355
     - 3.24
   * - V5 (55/0)
     - 100,969
     - 101,001
     - 0.02
   * - M6 (60/0)
     - 165,685
     - 165,801
     - 0.92
   * - V6 (65/0)
     - 132,426
     - 132,468
     - 0.04
   * - M7 (70/0)
     - 27,706
     - 27,769
     - 8.40

M1, V0, the pin and label layers and M8 to M9 are unchanged, since the change routes on M2 to
M7 and joins cell pins where they stand.

Limits of release 2.2
~~~~~~~~~~~~~~~~~~~~~

* Every limit of release 2.1 below stands.
* The hold's four stages need the five reset edges that the minimum ``rst_n`` length gives when
  the first synchronizer stage misses the fall, so a core reset shorter than 8 ``clk`` cycles
  during the hold can open ``upd_ready`` one edge late.
* An update that keeps its bank busy adds to the drain, so the bound grows with the updates not
  yet applied at the command (at most 15, and five more accepted before the hold).


Release 2.1
-----------

Karakol-RMC 2.1 is a new base of the 1.25 GHz grade. It keeps the function of 2.0 at every port
cycle for cycle, its periods, budgets at the block's ports, outline, pins and pin order, so it
fits your floorplan in place of 2.0, and a chip tree balanced to 2.0 serves it (Karakol-RMC
integration notes, "Clock arrival by corner"). ``ID`` still reads 0x524D4301. What is new is in
the layout: both levels carry spare cells, the revision byte of ``ID`` can be changed in the metal
layers alone, and a scripted metal-only change stage lets a later fix reach the chip with new metal
and via masks only (Karakol-RMC design plan, "Release 2.1 spare cells and metal-only changes").

What changed
~~~~~~~~~~~~

* Spare groups of 13 RVT cells (two NAND2, two NOR2, two inverters, two buffers, AO21, OA21, XOR2,
  a scan flip-flop and a tie-low cell) stand in both levels: 50 groups in each bank and 73 at the
  top, 70.0 um² and 102.2 um², about 2% of each level's function cells. A script places them
  where a fix most likely lands and then wherever a register would be more than 20 um from one.
  Every flip-flop lies within 25 um of a group on the final layouts, which ``make check-spares``
  measures. Spare flops stand on the scan chains and the ungated clock of their domain, so each
  chain is longer by the spare flops it passes.
* ``ID[7:0]`` comes from the wrapper ``rmc_revision``, which synthesis keeps with its ports. The
  top's layout joins each bit to one of a tie-high and tie-low pair beside the read path.
* The metal-only change stage (``flow/metal``) maps a change of the RTL onto spares of the routed
  database of either level, ties the inputs of the gates it leaves dead, and routes the touched
  nets again, with no cell added, removed, resized or moved. It was qualified on one change at
  each level (run record "Metal-only change stage: qualification on release 2.1"). The release
  1.1 ECO stage stays for changes that may add cells.
* The table request outputs of a bank take 440 ps of the cycle outside the bank, as the scan
  outputs do, and the top holds back the banks' early pins a second time on the global routes.
* The project's flat timing and the hand-off SDC check now time every endpoint of ``shift``. They
  read copies of the sequential libraries in which the clock gate's falling arc has no ``when``
  condition, and fail on any untimed endpoint (the integration notes, "Hand-off views", say what
  to expect with the kit's libraries).

Measured figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of 2.1 come from ``make signoff`` in a clean checkout of commit 927d1fb and the
release runs that followed it.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 2.0
     - Release 2.1
   * - Core clock 800 ps, setup at SS and hold at FF
     - Top: +25.1 / +12.5 ps. Bank: +43.3 / +11.7 ps.
     - Top: +27.7 / +11.5 ps. Bank: +34.8 / +13.0 ps.
   * - Flat timing across both levels, ``func`` setup at SS and hold at FF
     - +13.1 / +12.4 ps
     - +15.8 / +11.8 ps, every endpoint of both modes timed
   * - Bank port budgets closed in all eight placed contexts
     - +17.3 ps setup, +1.2 ps hold
     - least margin +15.1 ps (hold)
   * - The same hit latency from every bank
     - 9 cycles, spread 0
     - 9 cycles, spread 0
   * - 1.8 lookups per cycle
     - 1,863 per 1,000 cycles
     - 1,863 per 1,000 cycles
   * - SLVT at most 35% of cells
     - 5.22% of the die
     - 6.13% of the die (13,724 of 223,702 cells)
   * - Static IR drop, 2.0% at the top and 1.0% in a bank
     - Top 1.80% / 1.66%, bank 0.39%
     - Top 1.80% (``VSS``) / 1.66% (``VDD``), bank 0.47% (``VDD``)
   * - Power on the workload run at TT (estimate)
     - 277.3 mW
     - 277.7 mW, of which about 0.71 mW in the spares (mostly the spare flops' clock pins)
   * - Spare cover, every flip-flop within 25 um of a group
     - (no spares)
     - bank worst 18.7 um, top worst 19.8 um
   * - Bank utilization as the flow counts it
     - 61.2%
     - 61.5% with the spares, 60.8% without

Limits of release 2.1
~~~~~~~~~~~~~~~~~~~~~

* Every limit of release 2.0 below stands, except the untimed ``shift`` endpoints, now timed.
* The spare flops are clocked every cycle, so the spares draw clock-pin power (about 0.08 mW in a
  bank and 0.11 mW at the top at TT) as well as leakage.
* A fix needs spares of its masters within 30 um of the logic it changes. A fix larger than a few
  groups hold there needs the ECO stage and new base layers.
* The placed bank's equivalence check in CI reads the netlist without the spare groups, which
  nothing reads while the scan enable is 0. The sign-off command's checks read them.

Release 2.0
-----------

Karakol-RMC 2.0 is a 1.25 GHz speed grade of the block. It runs ``clk`` at 800 ps and
``reg_clk`` at 1,600 ps, against 889 ps and 1,778 ps in 1.1, and it fits your floorplan in place of
1.1. The outline, port names, pin positions and pin order are those of 1.1, and the function at
every port is the same cycle for cycle, so the hit latency, the register map, the reset behaviour
and its edge counts do not change. Both levels are implemented again, so every timing view is new
and the clock insertion is shorter. You must balance your clock tree to the arrivals of 2.0 in the
integration notes (Karakol-RMC integration notes, "Clock arrival by corner"), because the port
budgets count from them.

The port budgets and every other limit of the specification stay as they were in absolute units,
so each port path keeps 89 ps less inside the block. The plan (Karakol-RMC design plan, "Release
2.0 speed grade") derives the budgets at 800 ps and lists the paths that the 1.1 figures showed
would miss, and the run record "Release 2.0 timing closure" shows how each was closed. No RTL was
changed for timing.

What changed
~~~~~~~~~~~~

* The functional constraints of both levels set ``clk`` to 800 ps and ``reg_clk`` to 1,600 ps,
  and the reset pins are bounded by one period of their own clock, 800 ps for ``rst_n`` and
  1,600 ps for ``reg_rst_n``. The locked limits still give the longest periods of 1.1, so each
  level's sign-off configuration holds the new periods as goals, and ``make check-targets`` reads
  the reset bounds from the constraints and fails on a bound of 1,778 ps.
* Synthesis maps to RVT and LVT cells. The timing repair of the layout swaps cells on critical
  paths to SLVT, the top's 55 clock gates are placed as SLVT, and both levels build their clock
  trees from SLVT buffers. A clock gate takes its edge up to 240 ps before the registers' mean
  arrival, from which the port budgets count, so ``rsp0_ready`` and ``req1_valid``, which reach
  gate enables, needed the faster gate. The SLVT tree brought the top's mean arrival of ``clk`` at
  SS from 582 ps to 385 ps and the bank's own insertion from 245 ps to 182 ps. A change of
  threshold voltage keeps a cell's footprint, so the outlines do not change.
* The bank's port budgets are given by pin group, from the top's use in all eight placed
  contexts: 480 ps for the update inputs and the scan inputs, 440 ps for the scan outputs, 380 ps
  for the table-request outputs, 400 ps for the way mask, and 370 ps in and 340 ps out for every
  other pin.
* The RTL, testbench, reference model and constraints of 1.1, which were patches on the 1.0
  sources, are folded into ``rtl/``, ``tb/``, ``model/`` and ``constraints/``, the sources of
  record. Releases 1.0 and 1.1 are built from their own commits, and the flow keeps its ECO stage
  for later changes to the 2.0 layout.
* The top's sign-off freezes its ports, pin shapes, pin order and outline against those of 1.1,
  read from a committed view of the 1.1 top's pins and outline.
* A reset edge bench holds the first handshake of each port after a reset pin rises to exactly
  the edge that the interface gives, and fails on copies of the synchronizer that release one
  edge early or late. The locked testbench accepts a handshake one edge early. The bench runs in
  CI, in ``make signoff`` and as an extra bench of the top's sign-off.
* Bank control mutant 108 is proved equal at every bank port of the RTL with ``scan_en`` and
  ``scan_in`` free, where 1.1 proved it in functional mode only.
* The interface now gives the first write handshake after ``rst_n`` rises at the third
  ``reg_clk`` edge, or the fourth when the first synchronizer stage misses a rise at a ``clk``
  edge that is also a ``reg_clk`` edge. The RTL has done so since 1.1, and the interface of 1.1
  had given the fourth edge (Karakol-RMC design review, finding F5).

Measured figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of 2.0 come from ``make signoff`` in a clean checkout of commit 05bfb2c and the
release runs that followed it.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 at 889 ps
     - Release 2.0 at 800 ps
   * - Core clock, setup at SS and hold at FF
     - Top: setup +42.1 ps, hold +12.4 ps. Bank: +31.1 ps, +12.5 ps.
     - Top: setup +25.1 ps, hold +12.5 ps. Bank: +43.3 ps, +11.7 ps.
   * - Flat timing across both levels with extracted parasitics
     - Setup +25.3 ps at SS, hold +12.3 ps at FF
     - Setup +13.1 ps at SS in ``func``
   * - Bank port budgets closed in all eight placed contexts
     - +21.7 ps setup, +4.8 ps hold
     - +17.3 ps setup, +1.2 ps hold (clean checkout of 05bfb2c)
   * - Reset pins bounded by one period of their clock
     - Least slack 67 ps (``rst_n`` to ``upd_ready``)
     - ``rst_n`` to ``upd_ready`` +81.6 ps in the flow's extracted timing
   * - Mean arrival of ``clk`` at SS, TT and FF
     - 582.4, 421.3 and 327.8 ps
     - 385.1, 301.4 and 255.4 ps
   * - Mean arrival of ``reg_clk`` at SS, TT and FF
     - 557.1, 391.6 and 296.5 ps
     - 359.6, 259.9 and 203.1 ps
   * - The same hit latency from every bank, at most 13 cycles
     - 9 cycles, spread 0
     - 9 cycles, spread 0
   * - 1.8 lookups per cycle
     - 1,863 per 1,000 cycles
     - 1,863 per 1,000 cycles
   * - SLVT at most 35% of cells
     - 0%
     - 5.22% of the die (11,269 of 215,938 cells)
   * - Bank utilization against the 54% that set its outline
     - 53.7% at synthesis, 62% finished
     - 61.2% finished, 3,805.8 um² of cells
   * - Static IR drop, 2.0% at the top and 1.0% in a bank
     - Top 1.68% (``VSS``) and 1.55% (``VDD``), bank 0.42%
     - Top 1.80% (``VSS``) and 1.66% (``VDD``), bank 0.39%
   * - Power on the workload run at TT (estimate)
     - 257.65 mW, 30.25 mW in each bank, 24.66 mW of it in the SRAMs
     - 277.3 mW, 32.46 mW in each bank, 26.0 mW of it in the SRAMs
   * - Cells of the top at synthesis, as sign-off counts them
     - 17,886
     - 17,989 (6,856 registers)
   * - Testbench coverage of the top
     - 99.84% of lines, 99.76% of branches
     - 99.84% of lines, 99.76% of branches

In the same run the scan shift passed through all 20 chains, the four-state check after reset and
its bad inputs passed, the mutant proofs (101, 104, 108 and 94) passed, and the reset edge bench
passed with its bad copies failing. ``make handoff`` in that checkout is OPEN only on the LEF's
missing overlap layer.

Limits of release 2.0
~~~~~~~~~~~~~~~~~~~~~

* The periods of 800 ps and 1,600 ps are the project's own goals. The specification's locked
  limits still bar only periods over 889 ps and 1,778 ps.
* The SRAM model ``fakeram_256x64`` has a typical view only and no layout in ASAP7. Every timing
  and power figure that involves the SRAMs is an estimate, and the 32 SRAM instances are empty
  cells in the GDS, to be filled from your SRAM library.
* The top's LEF gives the L by its obstructions, with no overlap polygon, because ASAP7's
  technology LEF declares no ``OVERLAP`` layer.
* ``rtl/rmc_pkg.sv`` keeps two lint warnings (an unused local in a hash function).
* The proof of bank mutant 108 is on the RTL, which has no scan chains. In the netlist a shift
  after a reset would carry the value that the mutant kept in group 3's entry register to
  ``scan_out``, so the proof says nothing of scan shift.
* OpenSTA leaves the registers behind a test-enabled clock gate untimed in ``shift``, so the
  flat timing of ``shift`` does not time their scan inputs. Sign-off times them at each level.
* Neither testbench has metastability. The cases in which a synchronizer's first stage misses an
  edge are derived, and the reset edge bench stands in for a missed rise with a rise just after
  the edge.

Release 1.1
-----------

Karakol-RMC 1.1 fixes the register port across a core reset. In 1.0 the raw ``rst_n`` pin held
``axi_awready`` and ``axi_wready`` low at the pins, while the register domain decided from its
own ready register and the synchronized core reset whether it had taken a write. When ``rst_n``
fell shortly before a ``reg_clk`` edge, your AXI4-Lite master could see a write handshake that the
block then dropped without a write response, and the bus hung. Your master is reset only with
``reg_rst_n``, so a core reset from a watchdog or another agent could meet a write at any time.

In 1.1 every AXI4-Lite ready and valid output comes from a register of the register domain, and
no path runs from ``rst_n`` to the port. Each handshake gets exactly one response while
``reg_rst_n`` is high, at any phase of the fall or rise of ``rst_n``. The core's reset is held
back by two ``clk`` edges on assertion, so that the register domain sees it coming and its write
readies are low at every ``reg_clk`` edge at which the core is in reset. A write that the core
applied is answered OKAY, and one that it did not apply is answered SLVERR. The release of the
core reset, and the first handshake of each core port after ``rst_n`` rises, are as in 1.0. The
interface specification (Karakol-RMC interface, "AXI4-Lite across a core reset") gives the edges.

The change is a functional ECO on the routed 1.0 top. The 1.0 sources in ``rtl/``, ``tb/``,
``model/`` and ``constraints/`` are frozen, and ``make`` rebuilds the 1.0 database from them, byte
for byte equal to the release 1.0 build. The RTL, testbench and constraint changes are patches
in ``eco/`` that ``make`` applies to a copy. The ECO script copies the changed logic from the
resynthesized copy into the routed 1.0 top. The bank partition is unchanged: its RTL, netlist,
GDS, LEF and Liberty are those of release 1.0, and ``make check-release-base`` shows them equal.

ECO figures
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 34: 3 scan flops (the synchronizer's third and fourth stages and the SLVERR register), 22 gates of the new cones, 9 hold buffers
   * - Cells removed
     - 14, the old cones of the changed registers and write readies with their repair buffers
   * - Cells resized or moved
     - 0
   * - Nets routed again
     - 81
   * - Frozen against the 1.0 database
     - Ports, pin shapes and order, outline, the placement of every kept cell and the clock tree

Measured figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release was signed off at commit aa7720e: ``make signoff`` from a clean checkout of it gave
SIGNOFF PASS at both levels with every own check passing, and ``signoff run --release`` then
passed at both levels (the run record "Release 1.1: clean-checkout sign-off and release runs").
Figures of the bank are unchanged from release 1.0, since its layout is.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Release 1.0
     - Release 1.1
   * - Core clock 889 ps, setup at SS and hold at FF, both modes
     - Top: setup +42.1 ps, hold +10.7 ps
     - Top: setup +42.1 ps, hold +12.4 ps, shift setup +4.55 ns. Bank: +31.1 ps, +12.5 ps.
   * - Flat timing across both levels with extracted parasitics
     - Setup +25.3 ps at SS, hold +11.9 ps at FF
     - Setup +25.3 ps at SS, hold +12.3 ps at FF, shift setup +4.57 ns
   * - Bank port budgets closed in all eight placed contexts
     - +21.7 ps setup, +4.8 ps hold
     - +21.7 ps setup, +4.8 ps hold
   * - Reset pins bounded by one period of their clock
     - Least slack 67 ps, AXI4-Lite outputs gated by ``rst_n`` at 563 ps or more
     - Least slack 67 ps (``rst_n`` to ``upd_ready``), no path from ``rst_n`` to the AXI4-Lite outputs
   * - One response per AXI4-Lite handshake across a core reset
     - Not met at the first ``reg_clk`` edge after the fall of ``rst_n``
     - Met in every testbench run, with ``rst_n`` swept across writes and reads at 3 phases of 14 ``clk`` edges in both modes
   * - The same hit latency from every bank, at most 13 cycles
     - 9 cycles, spread 0
     - 9 cycles, spread 0
   * - 1.8 lookups per cycle
     - 1,863 per 1,000 cycles
     - 1,863 per 1,000 cycles
   * - Static IR drop, 2.0% at the top
     - 1.68% (``VSS``)
     - 1.68% (``VSS``), 1.55% (``VDD``)
   * - Power on the workload run at TT (estimate)
     - 257.7 mW
     - 257.6 mW
   * - Full scan
     - 6,853 flops at the top on 4 chains
     - 6,856 flops at the top on 4 chains (2,245, 2,247, 2,245 and 87), shift simulation passes
   * - About 193,000 cells
     - 170,339
     - 170,608
   * - Testbench coverage and mutants, top
     - 99.84% of lines, 99.76% of branches, 30 of 30 and 19 of 20 control mutants
     - 99.84% of lines, 99.76% of branches, 30 of 30 and 19 of 20 control mutants, every mutant in the changed logic caught

Limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~

* The 1.0 limits below still hold, but for the AXI4-Lite hazard, which this release removes, and
  for the mutants, whose state is this.
* Bank control mutant 108 (group 3's entry clock gate not forced on during reset) is proved
  equal at the bank's ports in functional mode only (``scan_en`` at 0); with ``scan_en`` free the
  proof's invariants fail and port equality is not settled (``formal/README.rst``), which release
  2.0 settles with a proof on the RTL with ``scan_en`` free. Top mutant 94
  is proved equal at the top's ports in two parts, from the first core reset on; bank mutants 101
  and 104 are proved and 105 is killed by the testbench.
* The 1.0 top is rebuilt from the frozen sources. Sign-off of 1.0 in its own configuration is
  that of commit 41fa1c3; this tree signs off the ECO's top only.
* In test mode the synchronizers are bypassed, the core takes its reset at the edge at which the
  register domain sees it, and the write readies may be high at that edge. Every handshake is
  still answered once, but OKAY then means only that the core took the write.
* The testbench has no metastability. The interface's cases in which a synchronizer's first stage
  misses an edge are derived, not simulated.
* OpenSTA leaves registers behind a test-enabled clock gate untimed in ``shift``, so the flat
  timing of ``shift`` does not time their scan inputs. Sign-off times them at each level.

Release 1.0
-----------

Karakol-RMC 1.0 is the first release of the hot-page remap cache of the tiered
memory-expansion controller. It is one hard block, ``rmc_top``, with eight placed copies of the
bank partition ``rmc_bank`` and 32 SRAMs, built in ASAP7 for a 1.125 GHz core clock and a
562.5 MHz register clock. The release was signed off at commit 41fa1c3: ``make signoff`` from a
clean checkout of it gave SIGNOFF PASS at both levels with every own check passing, and
``signoff run --release`` then passed at both levels. The commits after it change documents and
records only. The figures below come from the sign-off runs of ``rmc_bank`` and ``rmc_top`` at
commit 0d5a641 and from the project's own checks on the same layouts. The clean checkout of
41fa1c3 rebuilt both levels to the same DEF and reproduced them. Between the two commits the
testbench gained checks, the top's abstract was cut to the L and the GDS writer dropped its
timestamps.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
     - Content
   * - RTL
     - ``rtl/``
     - The hand-written design, one module per file, with the SRAMs, clock gates and reset synchronizers behind wrappers. 40 parked entries per bank.
   * - Testbench and models
     - ``tb/``, ``model/``
     - The self-checking top-level testbench with its reference model and 12 runs, and the two Murphi models of the bank protocol
   * - Constraints
     - ``constraints/``
     - ``func`` and ``shift`` for both levels
   * - Flow
     - ``flow/``, ``tools/``, ``Makefile``
     - Synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS merge of both levels, the project's own checks, and the hand-off target
   * - Sign-off configuration
     - ``signoff/``
     - The specification's limits and the implementation settings of both levels
   * - Hand-off views
     - ``make handoff``
     - GDS of the assembled block and of the bank, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both levels, with a manifest
   * - Documents
     - ``doc/``
     - The design plan, the interface specification, the design review, the integration notes, the bank port budgets and these notes
   * - Run records
     - ``runs/``
     - The table of runs and a record of each run that decided something

The hand-off views are built with ``make handoff`` from a clean build of 41fa1c3 or a later commit of the release. The integration
notes (Karakol-RMC integration notes) give the outline, pins, clocks, resets, supply, scan
chains and the hit latency of each bank, and the table "Bank port budgets" gives the margins of
each bank in its placed context.

Measured figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Measured
     - Source
   * - Core clock 889 ps, setup at SS and hold at FF, both modes
     - Top: setup +42.1 ps, hold +10.7 ps, shift setup +4.55 ns. Bank: setup +31.1 ps, hold +12.5 ps, shift setup +4.67 ns.
     - Sign-off runs at 0d5a641
   * - Flat timing across both levels with extracted parasitics
     - Setup +25.3 ps at SS and hold +11.9 ps at FF in ``func``, setup +4.57 ns in ``shift``
     - ``make rmc_top-flat-timing`` on the top at 0d5a641
   * - Bank port budgets closed in all eight placed contexts
     - Least margins +21.7 ps for setup and +4.8 ps for hold, both modes
     - ``make check-budgets`` on the top at 0d5a641
   * - Reset pins bounded by one period of their clock
     - Least slack 67 ps (``rst_n`` to ``upd_ready``), AXI4-Lite outputs 563 ps or more
     - Sign-off run of ``rmc_top`` at 0d5a641
   * - The same hit latency from every bank, at most 13 cycles
     - 9 cycles from each of the eight banks over 8 hits each, a spread of 0
     - Latency run, sign-off run of ``rmc_top`` at 0d5a641
   * - 1.8 lookups per cycle at 90% hits and a 450-cycle table
     - 1,863 lookups per 1,000 cycles
     - Workload run, same sign-off run
   * - About 193,000 cells
     - 170,339 over both levels: 19,095 in each bank and 17,579 at the top, at synthesis without buffers and ties
     - Sign-off runs at 0d5a641
   * - L-shaped outline, notch of 40% by 15% for the retry buffer
     - 243.216 x 528.93 um bounding box, 120,920 um² of L, notch 97.308 x 79.38 um. Bank 103.572 x 105.3 um, 62% filled.
     - Sign-off runs at 0d5a641
   * - Static IR drop, 3% in all with each SRAM at 3 mW
     - Top 1.68% (``VSS``) and 1.55% (``VDD``) against 2.0%, each bank 0.42% against 1.0%
     - Sign-off runs at 0d5a641
   * - Power
     - 257.7 mW on the workload run at TT, 30.25 mW in each bank (estimate, see below)
     - Sign-off runs at 0d5a641
   * - SLVT at most 35% of cells
     - 0%, RVT and LVT only
     - The flow reads no SLVT library
   * - Full scan
     - 20 chains (2,762 and 2,761 through the banks, 3 x 2,245 and 86 at the top) shift a random pattern without a mismatch
     - ``make check-scan`` on the routed netlists at 0d5a641
   * - No control output unknown after reset
     - Pass on the RTL and the routed netlist
     - ``make check-fourstate`` at 0d5a641
   * - Testbench coverage and mutants
     - Top: 99.84% of lines and 99.76% of branches, 30 of 30 mutants and 19 of 20 control mutants killed. Bank: 99.59% and 99.41%, 30 of 30 and 16 of 20.
     - Sign-off runs at 0d5a641 (top) and 41fa1c3 (bank mutants)

Limits of this release
~~~~~~~~~~~~~~~~~~~~~~

Both levels give SIGNOFF PASS, and nothing that the sign-off command checks is open. The
following points are not covered by it or rest on estimates.

* The SRAM model ``fakeram_256x64`` has a typical view only and no layout in ASAP7. Every timing
  and power figure that involves the SRAMs is an estimate, and the 32 SRAM instances are empty
  cells in the GDS, to be filled from your SRAM library.
* The top's LEF gives the L by its obstructions and leaves the notch free, but has no overlap
  polygon, because ASAP7's technology LEF declares no ``OVERLAP`` layer.
* An AXI4-Lite write whose handshake comes at the first ``reg_clk`` edge after ``rst_n`` falls
  can be dropped without a write response, because the block and your master sample the fall
  apart. RTL simulation cannot show it. The interface specification (Karakol-RMC interface,
  "Reset pin timing") says how to avoid it.
* Power comes from the workload run simulated without cell delays, so glitch power is left out.
  The IR drop assumes the bump array of the integration notes.
* ASAP7 has no LVS deck, so the layout's wires were traced to the cells' pins and no device was
  extracted. The DRC deck ran on a sample of the windows (265 of 1,325 at the top, 36 of 121 in
  the bank), and markers of rules that stock blocks also break are not judged.
* Equivalence was proved with ``scan_en`` at 0 only. The scan path is covered by the scan shift
  check instead.
* The surviving control mutant at the top is argued equivalent, not proved. Of the bank's four
  surviving control mutants, two are argued unobservable at the ports and two are not analysed
  (``runs/rmc_top-closure.rst``).
* The two Murphi models run outside CI and leave out the other banks and sets, the way mask,
  traffic that never stops, the response slots, credits and release turns, and the update
  port's sequence numbers.
* No constraint limits the slew on clock paths, so the project measures none. Sign-off holds
  the clock-pin slew at TT to 60 ps (worst 34.4 ps).

Earlier releases
----------------

Each earlier release is built from its own commit. This checkout builds release 3.0 alone.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Command
   * - 2.2
     - 0cf3ca0
     - ``make signoff`` rebuilds the 2.1 base, applies the change of ``eco/`` and signs off both
       levels, and ``make r22-handoff`` writes the views. ``make rmc_bank-gds rmc_top-gds`` at the
       same commit builds release 2.1.
   * - 2.0
     - 05bfb2c
     - ``make signoff``
   * - 1.1
     - cdbc578
     - ``make signoff``. The release's figures are those of the clean checkout of aa7720e.
   * - 1.0
     - 41fa1c3
     - ``make signoff``
