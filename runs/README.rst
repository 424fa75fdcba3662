.. ============================================================================
.. README.rst : table of the layout runs of both levels
.. ============================================================================

Runs
====

Every layout run that decided something is listed below, failed ones too, with a record of its cause and
outcome in this folder. Setup slack is at the SS corner with 5% OCV and the specified uncertainty, given for
core_clk, mclk and mclk_div2 at the partition and for core_clk at the top. Hold slack is the worst over both modes
at SS and FF. Instances exclude filler and decap cells. Overflow is global-route overflow in tracks and DRC the
detailed router's violations. A dash means that the stage did not produce the figure.

.. table:: Runs of wpq_channel and wpq_top

   === =========== =========== ===== ======================= ====== ============= ======== === ========= ========================
   Run Level       RTL         Stage WNS setup (ps)          TNS    Hold WNS (ps) Overflow DRC Instances Area, utilization
   === =========== =========== ===== ======================= ====== ============= ======== === ========= ========================
   C1  wpq_channel 3d454cb     place +71.8 / +444.1 / +317.5 0      \-            \-       \-  86,409    10,473 um2 synth., 60.2%
   C2  wpq_channel bc81474     place +62.7 / +466.6 / +368.2 0      \-            \-       \-  86,540    11,401 um2 synth., 60.4%
   C3  wpq_channel bc81474     place +52.8 / +458.6 / +356.0 0      \-            \-       \-  57,218    8,448 um2, 60.4%
   C4  wpq_channel bc81474     place +50.7 / +474.4 / +272.0 0      \-            \-       \-  72,329    10,363 um2, 60.2%
   C5  wpq_channel bc81474     place +55.3 / +357.2 / +317.9 0      \-            \-       \-  65,287    9,410 um2, 60.0%
   C6  wpq_channel bc81474     place +59.9 / +447.5 / +252.3 0      \-            \-       \-  64,905    9,388 um2, 60.1%
   C7  wpq_channel 95cc54c     GDS   +86.8 / +75.1 / +246.7  0      +10.2         0        0   69,141    9,905 um2, 61.9%
   C11 wpq_channel adace7e     GDS   +33.0 / +51.9 / +284.0  0      +10.0         0        0   68,926    9,838 um2, 61.5%
   C12 wpq_channel b3f86e4     GDS   -332.0 / +26.5 / -252.0 -3,830 +2.2          0        0   71,347    10,209 um2, 61.7%
   C13 wpq_channel 2429e49     GDS   +53.8 / +57.8 / +228.1  0      +10.1         0        0   71,028    10,139 um2, 61.6%
   C14 wpq_channel 2429e49     GDS   +53.5 / +99.0 / +212.1  0      +9.8          0        0   70,302    10,025 um2, 61.4%
   C15 wpq_channel 2429e49     GDS   +56.5 / +117.0 / +265.4 0      +9.6          0        0   70,177    10,108 um2, 64.2%
   C16 wpq_channel 2429e49     GDS   +31.1 / +126.4 / +262.4 0      +9.4          0        0   70,512    10,125 um2, 64.3%
   C17 wpq_channel 2429e49     GDS   +25.0 / +127.5 / +264.6 0      +9.3          0        0   70,536    10,132 um2, 64.4%
   C18 wpq_channel 2429e49     GDS   +36.1 / +124.8 / +190.9 0      +9.9          0        0   70,259    10,114 um2, 64.3%
   T3  wpq_top     ae8c75f     place +38.2                   0      \-            \-       \-  54,749    8,335 um2, 61.7%
   T4  wpq_top     ae8c75f     place +48.2                   0      \-            \-       \-  55,649    8,391 um2, 60.8%
   T9  wpq_top     ee3127f     GDS   +48.7                   0      +3.9          0        0   60,857    8,788 um2, 53.6%
   T12 wpq_top     2429e49     GDS   +20.7                   0      +3.5          0        0   62,193    8,830 um2, 53.9%
   T14 wpq_top     2429e49     GDS   +27.3                   0      +3.5          0        0   \-        \-
   T15 wpq_top     2429e49     GDS   +12.6                   0      -8.5          0        0   \-        \-
   T17 wpq_top     2429e49     GDS   +1.3                    0      +16.0         0        0   \-        \-
   T19 wpq_top     2429e49     GDS   -4.0                    \-     +11.9         0        0   \-        \-
   T20 wpq_top     2429e49     GDS   +16.0                   0      +11.9         0        0   63,132    8,978 um2, 53.9%
   T21 wpq_top     2429e49     GDS   +52.6                   0      +15.2         0        0   59,714    53.9%
   T22 wpq_top     2429e49     GDS   +49.3                   0      +19.1         0        0   \-        53.9%
   T23 wpq_top     2429e49     GDS   +18.8                   0      +19.0         0        0   \-        60.8%
   T24 wpq_top     2429e49     GDS   +63.2                   0      +15.7         0        0   59,048    8,948 um2, 60.8%
   T25 wpq_top     2429e49     GDS   +64.2                   0      +14.9         0        0   59,210    8,937 um2, 60.8%
   T26 wpq_top     2429e49     GDS   +64.2                   0      +14.9         0        0   \-        60.8%
   T27 wpq_top     2429e49     GDS   +22.4                   0      +13.1         0        0   59,313    8,985 um2, 60.9%
   T28 wpq_top     2429e49     GDS   +42.3                   0      +19.6         0        0   59,548    8,989 um2, 60.9%
   T29 wpq_top     2429e49     GDS   +49.2                   0      +20.0         0        202 60,115    9,036 um2, 62.6%
   T32 wpq_top     2429e49     route \-                      \-     \-            0        170 \-        62.6%
   T33 wpq_top     2429e49     GDS   +52.2                   0      +19.4         0        0   59,948    9,024 um2, 62.6%
   T34 wpq_top     2429e49     GDS   +50.6                   0      +19.4         0        0   59,272    8,996 um2, 62.6%
   T35 wpq_top     3600d8d     GDS   +30.4                   0      +14.8         0        0   58,770    8,953 um2, 62.6%
   T36 wpq_top     2429e49     GDS   +14.7                   0      +20.3         0        0   58,931    8,899 um2, 62.5%
   C19 wpq_channel 2429e49     GDS   +31.0 / +345.2 / +263.8 0      +9.2          0        0   70,202    10,093 um2, 64.2%
   T37 wpq_top     2429e49     GDS   +33.6                   0      +19.7         0        0   59,973    8,998 um2, 62.6%
   C20 wpq_channel 2429e49     GDS   +51.0 / +373.5 / +262.1 0      +9.1          0        0   70,135    10,091 um2, 64.1%
   T38 wpq_top     2429e49     GDS   +49.0                   0      +19.3         0        0   59,051    8,992 um2, 62.6%
   C21 wpq_channel 3536e3c     GDS   +24.0 / +413.2 / +269.4 0      +10.3         0        0   62,757    9,575 um2, 65.5%
   T39 wpq_top     3536e3c     GDS   +41.0                   0      +20.1         0        0   59,021    \-        59.4%
   C22 wpq_channel 3536e3c     GDS   +23.6 / +414.0 / +270.5 0      +10.2         0        0   62,768    9,576 um2, 65.5%
   T40 wpq_top     3536e3c     GDS   +13.7                   0      +19.3         0        0   60,669    \-        62.5%
   T41 wpq_top     3536e3c     GDS   +36.4                   0      +19.8         0        0   60,769    9,059 um2, 59.4%
   C23 wpq_channel 3536e3c     GDS   +37.5 / +427.3 / +302.4 0      +9.5          \-       \-  62,843    \-        65.9%
   C24 wpq_channel 3536e3c     GDS   +37.5 / +371.1 / +256.3 0      +10.6         0        0   62,493    9,509 um2, 65.5%
   C25 wpq_channel 3536e3c     GDS   +33.7 / \- / \-         0      +10.2         \-       \-  62,382    \-        65.5%
   T42 wpq_top     3536e3c     GDS   +45.2                   0      +19.9         \-       \-  59,214    \-        59.4%
   T43 wpq_top     3536e3c     GDS   +32.4                   0      +19.7         \-       \-  59,241    \-        62.4%
   T44 wpq_top     3536e3c     GDS   +28.5                   0      +19.7         \-       \-  \-        \-        62.4%
   T45 wpq_top     3536e3c     GDS   +12.3                   0      +19.4         \-       \-  60,125    \-        62.4%
   T46 wpq_top     3536e3c     GDS   +30.7                   0      +19.8         \-       \-  59,399    \-        62.4%
   T47 wpq_top     3536e3c     GDS   +37.0                   0      +19.8         \-       \-  59,383    9,061 um2, 62.4%
   T48 wpq_top     3536e3c     GDS   +37.0                   0      +8.4          \-       \-  59,580    \-        62.4%
   T49 wpq_top     3536e3c     GDS   +37.1                   0      +8.4          0        0   59,591    9,075 um2, 62.4%
   C26 wpq_channel 2758ff2     GDS   +25.8 / +356.9 / +247.6 0      +10.3         0        0   62,907    9,636 um2, 65.9%
   T50 wpq_top     2758ff2     GDS   +30.8                   0      +6.7          0        0   60,838    9,193 um2, 62.5%
   T51 wpq_top     2758ff2     GDS   +30.3                   0      +6.8          0        0   60,743    9,187 um2, 62.5%
   C27 wpq_channel e9e7515     GDS   +43.3 / +372.5 / +272.6 0      +10.7         0        0   63,169    9,670 um2, 66.1%
   T52 wpq_top     e9e7515     GDS   +41.1                   0      +9.4          0        0   60,880    9,329 um2, 62.6%
   C28 wpq_channel baecb16     GDS   +43.3 / +372.5 / +272.6 0      +10.7         0        0   63,169    9,670 um2, 66.1%
   T53 wpq_top     baecb16     GDS   +41.1                   0      +9.4          0        0   60,880    9,329 um2, 62.6%
   T54 wpq_top     d89e8f5     GDS   +31.0                   0      +19.6         0        0   \-        \-
   T55 wpq_top     f81dd7c     GDS   +31.0                   0      +19.6         0        0   62,909    9,383 um2, 62.7%
   C29 wpq_channel f81dd7c     GDS   +43.3 / +372.5 / +272.6 0      +10.7         0        0   63,169    9,670 um2, 66.1%
   T56 wpq_top     f81dd7c     GDS   +31.0                   0      +19.6         0        0   62,909    9,383 um2, 62.7%
   === =========== =========== ===== ======================= ====== ============= ======== === ========= ========================

Runs C7 and T9 were made from trees that were committed only after the run. C7 ran at about 09:30, and its
flow and RTL were committed a minute after it ended, as 2e03416 and 95cc54c. Synthesis at 95cc54c gives its
netlist exactly (59,008 cells, 11,805 registers), while dfbd57d, the last commit before the run, gives 57,554
cells. T9 ran at about 10:00 on the top's route stages, committed as 5599530 and ee3127f at 10:08 and 10:12.
The top's synthesized netlist is the same at 2a2f469, the last commit before the run, and at ee3127f.

Runs C26, C27 and T50 to T52, and the sign-off runs S41 to S47 on them, were made from working commits that are
not in the history. 2758ff2 held the RTL of f85e8ed but for the lane-control gate, with the flow of release 1.1;
T51 ran the route stage that 7341bef commits. e9e7515 held the RTL, flow, constraints and sign-off
configuration of baecb16. C28 and T53 are the layouts of baecb16, rebuilt from RTL by its release run in a
clean clone, and they give the figures of C27 and T52.

T54 and T55 were made in a working build on the partition layout of release 1.2 (C28). T54 held the mended
register port with the route stage of release 1.2; its figures file was overwritten by T55 before its
instances and area were read, so those are left out. T55 ran the route stage of f81dd7c from the working tree
a few minutes before that commit, with the same content. C29 and T56 are the layouts of f81dd7c, rebuilt from
RTL by its release run in a clean clone: C29 equals C28 (same netlist and figures) and T56 equals T55.

C14 is the layout of the full sign-off run S2 (flow at commit 73ca339, grid over the FIFO macros strengthened).
Runs C1 and C2 are at MATCH_ENTRIES = 128 and C3 to C6 are the sizing runs at 64, 96, 80 and 79 entries. The top
runs time the partitions through stand-in views, so their slack at the partition pins is an estimate. Figures
that rest on the typical-only SRAM and register-file views are estimates.

.. table:: Records

   =========================== ============================================================
   Record                      Runs
   =========================== ============================================================
   channel-first-placement.rst C1, C2
   channel-sizing.rst          C3 to C6
   channel-first-route.rst     C7 to C11
   channel-command-queues.rst  C12, C13
   channel-signoff-1.rst       S1, the first full sign-off run of the partition
   channel-signoff-2.rst       S2, full sign-off of the partition on the frozen RTL
   channel-signoff-3.rst       S3, the partition signed off (SIGNOFF PASS)
   top-first-placement.rst     T3, T4
   top-first-route.rst         T5 to T9
   top-final-views.rst         T10 to T13
   top-hold-and-slew.rst       T14 to T20
   top-smaller-core.rst        T21 to T25, and S4, the first whole sign-off run of the top
   top-signoff.rst             T26 to T28, and S5 to S8, the whole sign-off runs of the top
   outline-and-grid.rst        ir-t28, C15 to C17, T29 to T34, S9 to S14: outlines at target, the top's IR drop
   release-1.0.rst             S15 to S22, release 1.0 from clean checkouts of commit 5b1a565
   top-sram-clock-gates.rst    T35 and power-t35, a clock gate in front of each SRAM
   register-file-landings.rst  C18, T36, S23 to S26: landings legal with the register files read as empty
   scan-clock-lag.rst          C19, C20, T37, T38: scan_clk delays ahead of the clock muxes in shift
   release-1.1.rst             C21, C22, T39 to T41, S27 to S31: power recovery, integration and release 1.1
   clock-trees-and-outline.rst C23 to C25, T42 to T49, S32 to S40: the open rows of release 1.1 closed, and its release run
   release-1.2.rst             C26 to C28, T50 to T53, S41 to S51: the port rules mended at both levels, and release 1.2
   release-1.3.rst             C29, T54 to T56, S52 to S56: the register port after a sampled acknowledge, and release 1.3
   =========================== ============================================================
