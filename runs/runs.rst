.. ==============================================================
.. runs.rst   table of implementation runs
.. ==============================================================

Run Table
=========

Each row is one run of the flow or of the sign-off command, in order.
WNS and hold are at SS and FF respectively, in ps, from the flow's own
report unless marked (s) for the sign-off command's slack check. The
record that explains a row is named in the last column. Level "eco" is
the release 1.1 engine, the ECO on the routed release 1.0 engine,
"strip" the timed gate-level simulation of the whole strip, and "grade"
both levels of the 900 MHz grade (release 2.0), whose slacks are at
1.111 ns. Level "eco13" is the release 1.3 engine, the ECO on the routed
release 1.1 engine, "port" the register port reset test on the
strip, "eco21" the release 2.1 engine, the ECO on the grade's routed
engine (slacks at 1.111 ns), "ci" the test command of a clean clone,
and "1.4" marks the levels of release 1.4, laid out anew in its copy.
"all older" stands for releases 1.0, 1.2, 1.3 and 2.0 in one row, with
release 1.3's flat slacks.

===  ===========  ==============  ===========  ========  ==========  ========  =====  =================  ======
Run  Level        Stage reached   WNS          TNS (ns)  Hold        Overflow  DRC    Area, utilization  Record
===  ===========  ==============  ===========  ========  ==========  ========  =====  =================  ======
1    both         synthesis       +16, +8      0         n/a         n/a       n/a    8,089 / 5,722 um2  001
2    knn_search   6_dplace        +45          0         n/a         0         n/a    54.7%              002
3    knn_engine   6_dplace        -38          -0.075    n/a         0         n/a    89.1%              002
4    knn_search   9_droute        n/a          n/a       n/a         0         stop   n/a                003
5    knn_search   10_finish       n/a          n/a       n/a         0         3      n/a                003
6    knn_search   10_finish       +45, +54 s   0         +9.5 s      0         0      55.7%              003
7    knn_search   10_finish       +53, +66 s   0         +9.3 s      0         0      55.8%, 8,909 um2   003
8    knn_engine   7_cts           -77          -0.61     n/a         n/a       n/a    n/a                004
9    knn_engine   10_finish       +62, +89 s   0         +4.5 s      0         1,366  89.4%              004
10   both         sign-off logic  see 005      n/a       n/a         n/a       n/a    n/a                005
11   both         10_finish       +54, +119 s  0         +10, +11    0         0      see 006            006
12   knn_search   sign-off        +65 s        0         +10 s       0         0      55.9%              007
13   knn_engine   sign-off        +108 s       0         +9 s        0         0      84,594 um2 die     007
14   both         10_finish       +54, +80     0         +11, +9     0         0      see 008            008
15   knn_search   sign-off        +65 s        0         +10 s       0         0      55.9%              008
16   knn_engine   sign-off ir     n/a          n/a       n/a         n/a       n/a    n/a                008
17   knn_search   sign-off        +65 s        0         +10 s       0         0      55.9%              008
18   both         sign-off        +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  008
19   both         release         +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  009
20   eco          11_eco          n/a          n/a       n/a         n/a       n/a    n/a                010
21   eco          11_eco          n/a          n/a       n/a         n/a       n/a    n/a                010
22   eco          11_eco          +80          0         +9          0         0      89.5%              010
23   eco          sign-off        +108 s       0         +9 s        0         0      84,594 um2 die     010
24   both, eco    sign-off        +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  010
25   eco          11_eco          +80          0         +9          0         0      89.5%              010
26   both, eco    sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  010
27   both, eco    release         +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  010
28   both         sign-off 1.0    +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  010
29   both         sign-off 1.0    +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  011
30   strip        timed sim       n/a          n/a       n/a         n/a       n/a    n/a                011
31   both, eco    sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  011
32   both, eco    release         +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  011
33   both         sign-off 1.0    +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  011
34   grade        trial           +18          0         n/a         0         n/a    54.7%              012
35   grade        10_finish       +36, +32     0         +10, +11    0         0      outline too large  012
36   grade        sign-off        +57, +0 s    0         +10, +11 s  0         0      56.5%, 84,594 um2  012
37   grade        10_finish       +29, +95     0         +11, +8     0         0      56.5%              012
38   grade        sign-off ir     n/a          n/a       n/a         0         0      56.5%              012
39   grade        10_finish       +41, +72     0         +11, +11    0         0      56.3%              012
40   grade        sign-off        +51 s        0         +11 s       0         0      56.3%              012
41   grade        sign-off        +50, +63 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  012
42   both, eco    sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  012
43   grade        sign-off        +50, +63 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  012
44   grade        release         +50, +63 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  012
45   both         sign-off 1.0    +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  012
46   eco13        11_eco          +80          0         +9          0         0      89.5%              013
47   eco13        sign-off        +108 s       0         +9 s        0         0      84,594 um2 die     013
48   eco13        11_eco          +80          0         +9          0         0      89.5%              013
49   grade        sign-off        +50, +63 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  013
50   port         timed sim       n/a          n/a       n/a         n/a       n/a    n/a                013
51   both, eco13  sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  013
52   both, eco13  sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  013
53   both         sign-off 1.0    +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  013
54   both, eco13  release         +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  013
55   both, eco    sign-off 1.2    +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  013
56   both, eco13  sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  014
57   eco21        11_eco          +63          0         +10         0         0      84,594 um2 die     014
58   eco13        crossings       n/a          n/a       n/a         n/a       n/a    n/a                014
59   port         timed sim       n/a          n/a       n/a         n/a       n/a    n/a                014
60   eco21        11_eco          +63          0         +10         0         0      84,594 um2 die     014
61   grade        stopped         n/a          n/a       n/a         n/a       n/a    n/a                014
62   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                014
63   grade 2.1    sign-off        +50, +62 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  014
64   both, eco13  sign-off        +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  014
65   grade 2.1    release         +50, +62 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  014
66   grade        sign-off 2.0    +50, +63 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  014
67   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                014
68   both, eco    sign-off 1.2    +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  014
69   both         sign-off 1.0    +65, +108 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  014
70   both 1.4     sign-off        +65, +124 s  0         +10, +10 s  0         0      55.9%, 84,594 um2  015
71   both 1.4     function        n/a          n/a       n/a         n/a       n/a    n/a                015
72   both 1.4     sign-off        +55, +76 s   0         +10, +10 s  0         0      57.0%, 84,594 um2  015
73   knn_engine   7_cts           -8           n/a       +9          0         n/a    89.6%              015
74   both 1.4     sign-off        +55, +59 s   0         +10, +10 s  0         0      57.0%, 84,594 um2  015
75   both 1.4     stopped         +51, +84 s   0         +10, +9 s   0         0      56.8%, 84,594 um2  015
76   both, eco13  sign-off 1.3    +65, +109 s  0         +10, +9 s   0         0      55.9%, 84,594 um2  015
77   grade 2.1    sign-off        +50, +62 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  015
78   both 1.4     sign-off        +51, +84 s   0         +10, +9 s   0         0      56.8%, 84,594 um2  015
79   both 1.4     release         +51, +84 s   0         +10, +9 s   0         0      56.8%, 84,594 um2  015
80   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                015
81   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                015
82   both 1.4     flat timing     +38 flat     0         n/a         n/a       n/a    56.8%, 84,594 um2  016
83   knn_engine   flat timing     +23 flat     0         +10 flat    0         n/a    trial, dropped     016
84   knn_engine   flat timing     +18 flat     0         +10 flat    0         n/a    trial              016
85   knn_engine   flat timing     +37 flat     0         +10 flat    0         n/a    trial, kept        016
86   both 1.4     sign-off        +51, +63 s   0         +10, +10 s  0         0      56.8%, 84,594 um2  016
87   grade 2.1    sign-off        +50, +62 s   0         +11, +10 s  0         0      56.7%, 84,594 um2  016
88   both 1.4     release         +51, +63 s   0         +10, +10 s  0         0      56.8%, 84,594 um2  016
89   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                016
90   all older    flat timing     +54 flat     0         +9 flat     n/a       n/a    n/a                016
91   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                016
92   both 1.4     selftests       n/a          n/a       n/a         n/a       n/a    n/a                016
93   ci           CI              n/a          n/a       n/a         n/a       n/a    n/a                016
===  ===========  ==============  ===========  ========  ==========  ========  =====  =================  ======
