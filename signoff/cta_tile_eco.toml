# ==============================================================================
# cta_tile_eco.toml
# Sign-off configuration of the forwarding ECO tile
# ==============================================================================

include = "signoff/cta_tile.limits.toml"
design  = "designs/cta_tile_eco.json"

[files]
synth = "build/cta_tile_eco/results/asap7/cta_tile/base/1_2_yosys.v"
odb   = "build/cta_tile_eco/results/asap7/cta_tile/base/6_final.odb"
gds   = "build/cta_tile_eco/results/asap7/cta_tile/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen tile
# ------------------------------------------------------------------------------

# The change replaces logic beside the SRAMs inside the outline. Ports, pins,
# their order, the outline, the clock tree and the place of every cell that
# stays are as signed off. The netlist and its logic change by design, so
# they are not kept. The exceptions to placement are the cells of the
# replaced logic that no endpoint reads any more, which the change removes.
# The fillers, placed again after routing, were listed too until sign-off
# run so_eco2 found that name matching no change.
# The list of removed cells below is generated: the ECO stage writes their
# names (6_eco_forward_removed.txt), and `make tile-eco-except` writes them
# here (scripts/eco_frozen_except.py); `make tile-eco-except-check` fails
# while the two differ.
[frozen]
start  = "build/cta_tile/results/asap7/cta_tile/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_37366_", "_38289_", "_41954_", "_45439_", "_56024_", "_56025_", "_56028_", "_56029_",
  "_56033_", "_56034_", "_56035_", "_56036_", "_56037_", "_56038_", "_56039_", "_56041_", "_56042_",
  "_56043_", "_56044_", "_56045_", "_56047_", "_56049_", "_56050_", "_56054_", "_56055_", "_56056_",
  "_56057_", "_56059_", "_56061_", "_56063_", "_56064_", "_56065_", "_56066_", "_56067_", "_56068_",
  "_56069_", "_56070_", "_56071_", "_56073_", "_56074_", "_56079_", "_56084_", "_56085_", "_56086_",
  "_56087_", "_56088_", "_56089_", "_56090_", "_56093_", "_56095_", "_56096_", "_56098_", "_56099_",
  "_56100_", "_56106_", "_56109_", "_56110_", "_56111_", "_56112_", "_56113_", "_56114_", "_56115_",
  "_56116_", "_56117_", "_56118_", "_56120_", "_56121_", "_56126_", "_56131_", "_56132_", "_56133_",
  "_56134_", "_56135_", "_56140_", "_56141_", "_56142_", "_56143_", "_56145_", "_56147_", "_56148_",
  "_56149_", "_56150_", "_56152_", "_56153_", "_56155_", "_56156_", "_56157_", "_56158_", "_56159_",
  "_56160_", "_56161_", "_56162_", "_56164_", "_56165_", "_56166_", "_56167_", "_56168_", "_56169_",
  "_56170_", "_56171_", "_56172_", "_56173_", "_56174_", "_56175_", "_56176_", "_56181_", "_56186_",
  "_56187_", "_56188_", "_56189_", "_56190_", "_56192_", "_56193_", "_56197_", "_56198_", "_56199_",
  "_56200_", "_56201_", "_56202_", "_56203_", "_56204_", "_56205_", "_56206_", "_56207_", "_56208_",
  "_56209_", "_56210_", "_56211_", "_56212_", "_56213_", "_56214_", "_56215_", "_56216_", "_56217_",
  "_56218_", "_56219_", "_56220_", "_56221_", "_56222_", "_56223_", "_56224_", "_56225_", "_56226_",
  "_56227_", "_56228_", "_56229_", "_56230_", "_56231_", "_56232_", "_56233_", "_56234_", "_56235_",
  "_56236_", "_56237_", "_56238_", "_56239_", "_56240_", "_56242_", "_56243_", "_56244_", "_56245_",
  "_56246_", "_56247_", "_56248_", "_56249_", "_56250_", "_56260_", "_56261_", "_56273_", "_56274_",
  "_56277_", "_56278_", "_56279_", "_56280_", "_56281_", "_56282_", "_56283_", "_56284_", "_56285_",
  "_56286_", "_56287_", "_56288_", "_56289_", "_56290_", "_56291_", "_56292_", "_56293_", "_56294_",
  "_56295_", "_56296_", "_56297_", "_56298_", "_56299_", "_56300_", "_56301_", "_56302_", "_56303_",
  "_56304_", "_56305_", "_56306_", "_56307_", "_56308_", "_56309_", "_56310_", "_56311_", "_56312_",
  "_56313_", "_56314_", "_56315_", "_56316_", "_56317_", "_56318_", "_56319_", "_56320_", "_56321_",
  "_56322_", "_56323_", "_56324_", "_56325_", "_56326_", "_56327_", "_56328_", "_56329_", "_56330_",
  "_56331_", "_56332_", "_56333_", "_56334_", "_56335_", "_56336_", "_56337_", "_56338_", "_56339_",
  "_56340_", "_56341_", "_56342_", "_56343_", "_56354_", "_56355_", "_56356_", "_56357_", "_56358_",
  "_56359_", "_56360_", "_56361_", "_56362_", "_56363_", "_56364_", "_56365_", "_56366_", "_56367_",
  "_56368_", "_56373_", "_56378_", "_56379_", "_56380_", "_56381_", "_56382_", "_56384_", "_56385_",
  "_56387_", "_56388_", "_56390_", "_56392_", "_56393_", "_56394_", "_56395_", "_56396_", "_56397_",
  "_56398_", "_56399_", "_56400_", "_56401_", "_56402_", "_56403_", "_56404_", "_56405_", "_56406_",
  "_56407_", "_56408_", "_56418_", "_56419_", "_56420_", "_56421_", "_56422_", "_56423_", "_56424_",
  "_56425_", "_56426_", "_56427_", "_56428_", "_56429_", "_56430_", "_56431_", "_56432_", "_56433_",
  "_56434_", "_56435_", "_56436_", "_56437_", "_56438_", "_56439_", "_56440_", "_56441_", "_56446_",
  "_56448_", "_56451_", "_56452_", "_56453_", "_56454_", "_56455_", "_56456_", "_56457_", "_56458_",
  "_56459_", "_56460_", "_56461_", "_56462_", "_56463_", "_56464_", "_56465_", "_56466_", "_56471_",
  "_56476_", "_56477_", "_56478_", "_56479_", "_56480_", "_56481_", "_56482_", "_56483_", "_56484_",
  "_56485_", "_56486_", "_56487_", "_56488_", "_56489_", "_56490_", "_56491_", "_56492_", "_56493_",
  "_56494_", "_56495_", "_56496_", "_56497_", "_56498_", "_56499_", "_56500_", "_56501_", "_56502_",
  "_56503_", "_56504_", "_56505_", "_56506_", "_56507_", "_56508_", "_56509_", "_56510_", "_56511_",
  "_56512_", "_56513_", "_56514_", "_56515_", "_56516_", "_56517_", "_56518_", "_56519_", "_56520_",
  "_56521_", "_56522_", "_56523_", "_56524_", "_56525_", "_56526_", "_56527_", "_56528_", "_56529_",
  "_56530_", "_56531_", "_56532_", "_56533_", "_56534_", "_56535_", "_56536_", "_56537_", "_56538_",
  "_56539_", "_56540_", "_56541_", "_56542_", "_56543_", "_56544_", "_56545_", "_56546_", "_56547_",
  "_56548_", "_56549_", "_56550_", "_56551_", "_56552_", "_56553_", "_56554_", "_56555_", "_56556_",
  "_56557_", "_56558_", "_56559_", "_56564_", "_56568_", "_56569_", "_56570_", "_56571_", "_56572_",
  "_56573_", "_56574_", "_56575_", "_56576_", "_56577_", "_56578_", "_56579_", "_56580_", "_56581_",
  "_56582_", "_56583_", "_56584_", "_56594_", "_56595_", "_56596_", "_56597_", "_56598_", "_56599_",
  "_56600_", "_56601_", "_56602_", "_56603_", "_56604_", "_56605_", "_56606_", "_56607_", "_56608_",
  "_56609_", "_56610_", "_56611_", "_56612_", "_56613_", "_56614_", "_56615_", "_56616_", "_56617_",
  "_56618_", "_56619_", "_56620_", "_56621_", "_56622_", "_56623_", "_56624_", "_56625_", "_56626_",
  "_56627_", "_56628_", "_56629_", "_56630_", "_56634_", "_56635_", "_56639_", "_56640_", "_56641_",
  "_56642_", "_56643_", "_56644_", "_56645_", "_56646_", "_56647_", "_56648_", "_56649_", "_56650_",
  "_56651_", "_56652_", "_56653_", "_56654_", "_56655_", "_56660_", "_56665_", "_56666_", "_56667_",
  "_56668_", "_56669_", "_56671_", "_56672_", "_56677_", "_56679_", "_56681_", "_56682_", "_56683_",
  "_56684_", "_56685_", "_56686_", "_56687_", "_56688_", "_56689_", "_56690_", "_56691_", "_56692_",
  "_56693_", "_56694_", "_56695_", "_56696_", "_56697_", "_56702_", "_56707_", "_56708_", "_56709_",
  "_56710_", "_56711_", "_56712_", "_56713_", "_56714_", "_56715_", "_56716_", "_56717_", "_56718_",
  "_56719_", "_56720_", "_56721_", "_56722_", "_56723_", "_56724_", "_56725_", "_56726_", "_56727_",
  "_56728_", "_56729_", "_56730_", "_56731_", "_56732_", "_56733_", "_56734_", "_56735_", "_56736_",
  "_56737_", "_56738_", "_56739_", "_56740_", "_56741_", "_56742_", "_56743_", "_56744_", "_56745_",
  "_56746_", "_56747_", "_56748_", "_56749_", "_56750_", "_56751_", "_56752_", "_56753_", "_56754_",
  "_56755_", "_56756_", "_56757_", "_56758_", "_56759_", "_56764_", "_56769_", "_56770_", "_56774_",
  "_56775_", "_56777_", "_56780_", "_56781_", "_56782_", "_56783_", "_56784_", "_56785_", "_56786_",
  "_56787_", "_56788_", "_56789_", "_56790_", "_56791_", "_56792_", "_56793_", "_56794_", "_56795_",
  "_56796_", "_56797_", "_56798_", "_56799_", "_56800_", "_56802_", "_56804_", "_56805_", "_56810_",
  "_56811_", "_56812_", "_56813_", "_56814_", "_56815_", "_56816_", "_56817_", "_56818_", "_56819_",
  "_56820_", "_56821_", "_56822_", "_56823_", "_56824_", "_56825_", "_56835_", "_56836_", "_56837_",
  "_56838_", "_56839_", "_56841_", "_56842_", "_56863_", "_56868_", "_56869_", "_56872_", "_56874_",
  "_56875_", "_56876_", "_56877_", "_56878_", "_56879_", "_56880_", "_56881_", "_56882_", "_56883_",
  "_56884_", "_56885_", "_56886_", "_56887_", "_56888_", "_56889_", "_56894_", "_56899_", "_56900_",
  "_56901_", "_56902_", "_56903_", "_56904_", "_56905_", "_56906_", "_56907_", "_56908_", "_56909_",
  "_56910_", "_56911_", "_56912_", "_56913_", "_56914_", "_56915_", "_56916_", "_56917_", "_56918_",
  "_56919_", "_56920_", "_56921_", "_56922_", "_56923_", "_56924_", "_56925_", "_56926_", "_56927_",
  "_56928_", "_56929_", "_56930_", "_56931_", "_56932_", "_56933_", "_56934_", "_56935_", "_56936_",
  "_56940_", "_56943_", "_56944_", "_56945_", "_56946_", "_56947_", "_56948_", "_56949_", "_56950_",
  "_56951_", "_56952_", "_56953_", "_56954_", "_56955_", "_56956_", "_56957_", "_56958_", "_56959_",
  "_56960_", "_56965_", "_56970_", "_56971_", "_56972_", "_56973_", "_56974_", "_56976_", "_56977_",
  "place6788", "place6789", "place6791", "place6826", "place6829", "place6830", "place6858",
  "place6890", "place6891", "place6910", "place6919", "place6921", "place6923", "place7410",
  "place7413", "place7418", "place7419"
]
reason = "the forwarding change replaces the row select, compare and stall logic of the home (spec Section 9); the removed cells are the old logic that no endpoint reads any more"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cta_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cta_tile.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

[[allow]]
what   = "constant_output"
names  = ["rec_out_data[6]"]
reason = "the record thread field's high bit is 0 with two threads, and the crossbar does not carry it (interface specification, Section 4.2)"

# ------------------------------------------------------------------------------
# Port budgets, derived from the top level
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["ms_*"]
modes     = ["func"]
input_ns  = [0.0, 0.872]
output_ns = [0.0, 0.872]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------

# The ECO testbench's hot-line run prints the stall cycles between a commit
# and a check of the same chunk, which forwarding removes.
[[goal]]
figure = "bench_same_chunk_stalls"
max    = 0
