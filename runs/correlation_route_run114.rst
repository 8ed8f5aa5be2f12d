Route stage of run 114, global-route estimates after repair (before) and routed (after) (ns, and after less before in ps; written by scripts/correlation_models.py)

==================  =====  ======  =====  ======  ======  =====  ======  ====  ====  =======  ====  ==========
class               mode   corner  check  before  after   slack  launch  cell  wire  capture  crpr  check rest
==================  =====  ======  =====  ======  ======  =====  ======  ====  ====  =======  ====  ==========
worst               func   slow    setup  +0.312  +0.326  +14    -171    -1    +0    +170     +16   -0
weight memory read  func   slow    setup  +0.312  +0.326  +14    -171    -1    +0    +170     +16   -0
bank read           func   slow    setup  +0.368  +0.332  -37    -121    +5    +0    +68      +13   -0
SRAM input          func   slow    setup  +6.349  +5.929  -421   -155    -430  -24   +176     +15   -2
wide butterfly      func   slow    setup  +0.222  +0.535  +313   -63     +350  -33   +66      +9    -15
twiddle engine      func   slow    setup  +0.272  +0.692  +420   -133    +398  -12   +144     +13   +9
equalizer           func   slow    setup  +0.238  +0.751  +514   -130    +544  -6    +84      +16   +7
link port           func   slow    setup  +0.470  +0.813  +343   -142    +343  +9    +130     +0    +3
carrier port        func   slow    setup  +1.414  +0.737  -677   -412    -358  -54   +137     +11   +0
carrier_ready       func   slow    setup  +0.848  +0.911  +63    -149    +99   +7    +104     +0    +2
bus port            func   slow    setup  +5.104  +4.812  -291   +50     -291  -14   -38      +0    +3
clk to reg_clk      func   slow    setup  +2.948  +2.728  -221   -170    +0    +0    -54      +0    +4
reg_clk to clk      func   slow    setup  +4.136  +4.382  +247   -24     +66   +22   +163     +0    +20
reset               func   slow    setup  +3.365  +3.591  +225   -162    +197  +4    +161     +18   +8
worst               func   fast    hold   +0.190  +0.183  -6     +8      +0    +0    -15      -1    +2
weight memory read  func   fast    hold   +2.155  +2.163  +8     +163    -117  -0    -43      -5    +10
bank read           func   fast    hold   +2.120  +2.135  +16    +176    -131  +0    -35      -5    +11
SRAM input          func   fast    hold   +0.157  +0.131  -25    +34     -17   -0    -48      -6    +12
wide butterfly      func   fast    hold   +0.190  +0.183  -6     +8      +0    +0    -15      -1    +2
twiddle engine      func   fast    hold   +0.138  +0.149  +11    +36     +0    +1    -31      -4    +8
equalizer           func   fast    hold   +0.186  +0.139  -46    -18     +0    +0    -31      -2    +5
link port           func   fast    hold   +0.175  +0.176  +1     +42     -16   +2    -27      +0    -1
carrier port        func   fast    hold   +0.604  +0.600  -3     +24     +45   -25   -50      -2    +5
bus port            func   fast    hold   +0.181  +0.169  -12    -18     -3    -0    +12      +3    -6
clk to reg_clk      func   fast    hold   +0.188  +0.219  +31    +42     -24   +1    +12      +0    +0
reg_clk to clk      func   fast    hold   +0.612  +0.555  -57    -15     -28   +2    -21      +0    +4
reset               func   fast    hold   +0.365  +0.318  -48    +43     -28   -2    -59      +0    -2
worst               shift  fast    hold   +0.190  +0.183  -6     +8      +0    +0    -15      -1    +2
weight memory read  shift  fast    hold   +2.155  +2.163  +8     +163    -117  -0    -43      -5    +10
bank read           shift  fast    hold   +2.120  +2.135  +16    +176    -131  +0    -35      -5    +11
SRAM input          shift  fast    hold   +0.157  +0.131  -25    +34     -17   -0    -48      -6    +12
wide butterfly      shift  fast    hold   +0.190  +0.183  -6     +8      +0    +0    -15      -1    +2
twiddle engine      shift  fast    hold   +0.138  +0.149  +11    +36     +0    +1    -31      -4    +8
equalizer           shift  fast    hold   +0.186  +0.139  -46    -18     +0    +0    -31      -2    +5
link port           shift  fast    hold   +0.175  +0.176  +1     +42     -16   +2    -27      +0    -1
carrier port        shift  fast    hold   +0.604  +0.600  -3     +24     +45   -25   -50      -2    +5
bus port            shift  fast    hold   +0.181  +0.169  -12    -18     -3    -0    +12      +3    -6
reg_rst_n           shift  fast    hold   +0.585  +0.561  -24    -12     -31   +5    +11      +0    +3
reset               shift  fast    hold   +0.365  +0.318  -48    +43     -28   -2    -59      +0    -2
==================  =====  ======  =====  ======  ======  =====  ======  ====  ====  =======  ====  ==========
