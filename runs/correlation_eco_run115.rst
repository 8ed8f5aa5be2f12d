ECO stage of run 115, placement estimates after repair (before) and routed (after) (ns, and after less before in ps; written by scripts/correlation_models.py)

==================  =====  ======  =====  ======  ======  =====  ======  ====  ====  =======  ====  ==========
class               mode   corner  check  before  after   slack  launch  cell  wire  capture  crpr  check rest
==================  =====  ======  =====  ======  ======  =====  ======  ====  ====  =======  ====  ==========
worst               func   slow    setup  +0.315  +0.327  +11    -35     -17   -0    +60      +4    -0
weight memory read  func   slow    setup  +0.315  +0.327  +11    -35     -17   -0    +60      +4    -0
bank read           func   slow    setup  +0.348  +0.333  -16    +37     -11   -0    -39      -2    -0
SRAM input          func   slow    setup  +5.854  +5.934  +80    -8      +2    +94   -8       -1    +1
wide butterfly      func   slow    setup  +0.529  +0.532  +4     +11     -32   +23   -8       -2    +11
twiddle engine      func   slow    setup  +0.865  +1.006  +141   +27     +66   +81   -28      -4    +0
equalizer           func   slow    setup  +0.691  +0.752  +61    -36     +87   -9    +14      +3    +2
link port           func   slow    setup  +0.622  +0.831  +209   -13     +162  +61   -2       +0    +1
carrier port        func   slow    setup  +1.118  +1.254  +136   -15     +50   +111  -9       +0    -1
carrier_ready       func   slow    setup  +1.118  +1.254  +136   -15     +50   +111  -9       +0    -1
bus port            func   slow    setup  +4.628  +4.385  -243   -38     -238  +1    +34      +0    -1
clk to reg_clk      func   slow    setup  +2.716  +2.730  +14    -30     +0    +0    +43      +0    +1
reg_clk to clk      func   slow    setup  +4.132  +4.387  +255   -32     +81   +191  +1       +0    +14
reset               func   slow    setup  +3.461  +3.587  +126   -44     +107  +14   +40      +3    +6
worst               func   fast    hold   +0.186  +0.183  -2     -89     +0    +0    +96      +9    -19
weight memory read  func   fast    hold   +2.170  +2.163  -7     +48     -110  +0    +61      +7    -13
bank read           func   fast    hold   +2.124  +2.135  +11    -8      -101  +0    +131     +11   -23
SRAM input          func   fast    hold   +0.172  +0.170  -3     -89     -6    +0    +104     +10   -22
wide butterfly      func   fast    hold   +0.186  +0.183  -2     -89     +0    +0    +96      +9    -19
twiddle engine      func   fast    hold   +0.193  +0.189  -4     -76     -1    +0    +81      +9    -17
equalizer           func   fast    hold   +0.152  +0.139  -12    -73     +0    +0    +68      +7    -14
link port           func   fast    hold   +0.264  +0.198  -66    -90     -27   -29   +74      +0    +7
carrier port        func   fast    hold   +0.278  +0.200  -78    -86     -20   -67   +100     +6    -12
carrier_ready       func   fast    hold   +0.358  +0.218  -140   -92     -43   -86   +80      +0    +0
bus port            func   fast    hold   +0.177  +0.169  -8     -15     -1    +0    +8       +0    -0
clk to reg_clk      func   fast    hold   +0.343  +0.258  -85    -91     -5    +1    +9       +0    +0
reg_clk to clk      func   fast    hold   +0.534  +0.556  +22    -13     -49   -29   +126     +0    -14
reset               func   fast    hold   +0.368  +0.304  -64    -91     -30   -24   +83      +0    -1
worst               shift  fast    hold   +0.186  +0.183  -2     -89     +0    +0    +96      +9    -19
weight memory read  shift  fast    hold   +2.170  +2.163  -7     +48     -110  +0    +61      +7    -13
bank read           shift  fast    hold   +2.124  +2.135  +11    -8      -101  +0    +131     +11   -23
SRAM input          shift  fast    hold   +0.172  +0.170  -3     -89     -6    +0    +104     +10   -22
wide butterfly      shift  fast    hold   +0.186  +0.183  -2     -89     +0    +0    +96      +9    -19
twiddle engine      shift  fast    hold   +0.193  +0.189  -4     -76     -1    +0    +81      +9    -17
equalizer           shift  fast    hold   +0.152  +0.139  -12    -73     +0    +0    +68      +7    -14
link port           shift  fast    hold   +0.264  +0.198  -66    -90     -27   -29   +74      +0    +7
carrier port        shift  fast    hold   +0.278  +0.200  -78    -86     -20   -67   +100     +6    -12
carrier_ready       shift  fast    hold   +0.358  +0.218  -140   -92     -43   -86   +80      +0    +0
bus port            shift  fast    hold   +0.177  +0.169  -8     -15     -1    +0    +8       +0    -0
reg_rst_n           shift  fast    hold   +0.865  +0.790  -75    -6      -62   -6    +11      +0    -11
reset               shift  fast    hold   +0.368  +0.304  -64    -91     -30   -24   +83      +0    -1
==================  =====  ======  =====  ======  ======  =====  ======  ====  ====  =======  ====  ==========
