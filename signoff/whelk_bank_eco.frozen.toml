# Written by make eco-bank-final-def (mk/eco_bank.mk) from the ECO session; do not edit.
[frozen]
except = [
  "_37393_",
  "_37546_",
  "_37650_",
  "_37651_",
  "_37654_",
  "_37655_",
  "_37656_",
  "_37657_",
  "_37658_",
  "_37661_",
  "_37662_",
  "_37666_",
  "_37667_",
  "_37672_",
  "_37673_",
  "_37678_",
  "_37679_",
  "_37684_",
  "_37685_",
  "_37690_",
  "_37691_",
  "_37740_",
  "_37742_",
  "_37743_",
  "_37744_",
  "_37747_",
  "_37748_",
  "_44126_",
  "_44200_",
  "_44274_",
  "_44364_",
  "_44365_",
  "_44366_",
  "_44389_",
  "_44750_",
  "_44848_",
  "_44937_",
  "_44938_",
  "_44939_",
  "_45005_",
  "_45016_",
  "_45019_",
  "_45053_",
  "_45061_",
  "_45063_",
  "_45065_",
  "_45066_",
  "_45067_",
  "_45068_",
  "_45082_",
  "_45085_",
  "_45088_",
  "_45089_",
  "_45090_",
  "_45091_",
  "_45092_",
  "_45150_",
  "_45625_",
  "_45682_",
  "_46709_",
  "_46712_",
  "_46720_",
  "_46721_",
  "_46722_",
  "_46724_",
  "_46725_",
  "_49803_",
  "_49810_",
  "_49811_",
  "_49862_",
  "_49863_",
  "_49864_",
  "_50085_",
  "_50088_",
  "_50089_",
  "_50090_",
  "_50091_",
  "_50093_",
  "_50094_",
  "_50095_",
  "_50097_",
  "_50098_",
  "_50099_",
  "_50100_",
  "_50101_",
  "_50114_",
  "_50119_",
  "_50120_",
  "_50121_",
  "_50123_",
  "_50125_",
  "_50126_",
  "_50127_",
  "_50153_",
  "_50157_",
  "_50233_",
  "_50259_",
  "_50288_",
  "_50294_",
  "_50296_",
  "_50297_",
  "_50299_",
  "_50305_",
  "_50310_",
  "_50316_",
  "_50318_",
  "_50319_",
  "_50321_",
  "_50327_",
  "_50329_",
  "_50331_",
  "_50332_",
  "_50359_",
  "_50360_",
  "_50361_",
  "_50369_",
  "_50370_",
  "_50378_",
  "_50379_",
  "_50403_",
  "_50404_",
  "_50405_",
  "_50418_",
  "_50422_",
  "_50423_",
  "_50424_",
  "_50459_",
  "_50463_",
  "_50464_",
  "_50465_",
  "_50466_",
  "_50502_",
  "_50503_",
  "_50504_",
  "_50505_",
  "_50508_",
  "_50509_",
  "_50511_",
  "_50512_",
  "_50514_",
  "_50515_",
  "_50520_",
  "_50521_",
  "_50522_",
  "_50523_",
  "_50527_",
  "_50528_",
  "_50531_",
  "_50532_",
  "_51179_",
  "_51180_",
  "_51181_",
  "_51182_",
  "_51183_",
  "_51184_",
  "_51185_",
  "_51186_",
  "_51187_",
  "_51188_",
  "_51189_",
  "_51190_",
  "_51191_",
  "_51266_",
  "_51267_",
  "_51269_",
  "_51275_",
  "_51321_",
  "_59407_",
  "_59408_",
  "_59409_",
  "_59410_",
  "_59471_",
  "_59472_",
  "_59473_",
  "_59474_",
  "_59475_",
  "_59481_",
  "_59482_",
  "_59483_",
  "_59484_",
  "_59485_",
  "_59486_",
  "_59487_",
  "_59628_",
  "_59629_",
  "_59631_",
  "_59633_",
  "_59634_",
  "_59635_",
  "_60268_",
  "_60333_",
  "_60398_",
  "_60399_",
  "_60449_",
  "_60450_",
  "_60459_",
  "_60460_",
  "_60461_",
  "_60462_",
  "_60467_",
  "_60468_",
  "_60471_",
  "_60474_",
  "_60477_",
  "_60480_",
  "_60481_",
  "_60482_",
  "_60485_",
  "_60488_",
  "_60491_",
  "_60495_",
  "_60496_",
  "_60499_",
  "_60502_",
  "_60509_",
  "_60510_",
  "_60513_",
  "_60516_",
  "_60519_",
  "_60525_",
  "_60526_",
  "_60561_",
  "_60562_",
  "_60596_",
  "_60597_",
  "_60631_",
  "_60632_",
  "_60666_",
  "_60667_",
  "_60701_",
  "_60702_",
  "_60736_",
  "_60737_",
  "_60772_",
  "_60773_",
  "_60807_",
  "_60808_",
  "_60842_",
  "_60843_",
  "_60877_",
  "_60878_",
  "_60913_",
  "_60914_",
  "_60948_",
  "_60949_",
  "_60983_",
  "_60984_",
  "_61018_",
  "_61019_",
  "_61054_",
  "_61055_",
  "_61089_",
  "_61090_",
  "_61124_",
  "_61125_",
  "_61159_",
  "_61160_",
  "_61194_",
  "_61195_",
  "_61229_",
  "_61230_",
  "_61265_",
  "_61299_",
  "_61300_",
  "_61334_",
  "_61335_",
  "_61369_",
  "_61370_",
  "_61404_",
  "_61405_",
  "_61439_",
  "_61440_",
  "_61474_",
  "_61475_",
  "_61509_",
  "_61510_",
  "_61544_",
  "_61545_",
  "_61579_",
  "_61580_",
  "_61615_",
  "_61616_",
  "_61619_",
  "_61724_",
  "_61725_",
  "_61779_",
  "_61780_",
  "_61787_",
  "_61788_",
  "_61790_",
  "_61797_",
  "_61798_",
  "_61962_",
  "_61966_",
  "_61967_",
  "_61970_",
  "_61971_",
  "_61973_",
  "_61974_",
  "_61975_",
  "_61976_",
  "_61979_",
  "_61980_",
  "_61981_",
  "_61982_",
  "_61983_",
  "_61986_",
  "_61987_",
  "_61989_",
  "_61991_",
  "_61994_",
  "_61995_",
  "_62073_",
  "_62074_",
  "_62075_",
  "_62078_",
  "_62080_",
  "_62081_",
  "_62087_",
  "_62088_",
  "_62089_",
  "_62090_",
  "_62102_",
  "_62103_",
  "_62105_",
  "_62107_",
  "_62111_",
  "_62115_",
  "_62116_",
  "_62117_",
  "_62120_",
  "_62122_",
  "_62123_",
  "_62124_",
  "_62125_",
  "_62126_",
  "_62127_",
  "_62128_",
  "_62338_",
  "_62339_",
  "_62340_",
  "_62343_",
  "_62345_",
  "_62346_",
  "_62347_",
  "_62348_",
  "_62349_",
  "_62350_",
  "_62352_",
  "_62353_",
  "_62355_",
  "_62356_",
  "_62357_",
  "_62358_",
  "_62359_",
  "_62360_",
  "_62361_",
  "_62362_",
  "_62363_",
  "_62364_",
  "_62367_",
  "_62368_",
  "_62369_",
  "_62370_",
  "_62371_",
  "_62372_",
  "_62373_",
  "_62374_",
  "_62375_",
  "_62376_",
  "_62377_",
  "_62378_",
  "_62379_",
  "_62380_",
  "_62381_",
  "_62383_",
  "_62384_",
  "_62385_",
  "_62387_",
  "_62388_",
  "_62389_",
  "_62390_",
  "_62391_",
  "_62393_",
  "_62394_",
  "_62395_",
  "_62396_",
  "_62397_",
  "_62398_",
  "_62399_",
  "_62400_",
  "_62402_",
  "_62403_",
  "_62471_",
  "_62472_",
  "_62473_",
  "_62474_",
  "_62475_",
  "_62520_",
  "_62521_",
  "_62525_",
  "_62529_",
  "_62530_",
  "_62531_",
  "_63562_",
  "_63563_",
  "_63606_",
  "_63608_",
  "_63609_",
  "_63610_",
  "hold8330",
  "hold9397",
  "rebuffer1717",
  "rebuffer1793",
  "rebuffer1851",
  "rebuffer1862",
  "rebuffer1863",
  "rebuffer1864",
  "rebuffer1865",
  "rebuffer1866",
  "rebuffer1867",
  "rebuffer1868",
  "rebuffer1869",
  "rebuffer1870",
  "rebuffer1871",
  "rebuffer1889",
  "rebuffer1892",
  "rebuffer1893",
  "rebuffer1894",
  "rebuffer1895",
  "rebuffer1896",
  "rebuffer1897",
  "rebuffer1898",
  "rebuffer1900",
  "rebuffer1901",
  "rebuffer1902",
  "rebuffer2001",
  "rebuffer2028",
  "rebuffer2055",
  "rebuffer2056",
  "rebuffer2057",
  "rebuffer2058",
  "rebuffer2059",
  "rebuffer2266",
  "rebuffer2298",
  "rebuffer2302",
  "rebuffer2309",
  "rebuffer2310",
  "rebuffer3990",
  "rebuffer4010",
  "rebuffer4115",
  "rebuffer4156",
  "rebuffer4200",
  "rebuffer4364",
  "rebuffer4365",
  "rebuffer4376",
  "rebuffer4378",
  "rebuffer4382",
  "rebuffer4383",
  "rebuffer4390",
  "rebuffer4394",
  "rebuffer4397",
  "rebuffer4398",
  "rebuffer4400",
  "rebuffer4423",
  "rebuffer4425",
  "rebuffer4841",
  "rebuffer4852",
  "rebuffer4879",
  "rebuffer4880",
  "rebuffer4956",
  "rebuffer4957",
  "rebuffer4980",
  "rebuffer4981",
  "rebuffer5033",
  "rebuffer5176",
  "rebuffer5247",
  "rebuffer5250",
  "rebuffer5434",
  "rebuffer5437",
  "rebuffer5440",
  "rebuffer5571",
  "rebuffer5572",
  "rebuffer5574",
  "rebuffer5582",
  "rebuffer5587",
  "rebuffer5588",
  "rebuffer5590",
  "rebuffer5591",
  "rebuffer5592",
  "rebuffer5593",
  "rebuffer5594",
  "rebuffer8468",
  "rebuffer8470",
  "rebuffer8484",
  "rebuffer8485",
  "rebuffer8488",
  "rebuffer8489",
  "rebuffer8494",
  "rebuffer8534",
  "rebuffer8552",
  "rebuffer8556",
  "rebuffer8564",
  "rebuffer8565",
  "rebuffer8567",
  "rebuffer8568",
  "rebuffer8575",
  "rebuffer8577",
  "rebuffer8578",
  "rebuffer8579",
  "rebuffer8580",
  "rebuffer8584",
  "rebuffer8585",
  "rebuffer8586",
  "rebuffer8587",
  "rebuffer8588",
  "rebuffer8589",
  "rebuffer8590",
  "rebuffer8591",
  "rebuffer8592",
  "rebuffer8593",
  "rebuffer8594",
  "rebuffer8595",
  "rebuffer8596",
  "rebuffer8597",
  "rebuffer8598",
  "rebuffer8601",
  "rebuffer8602",
  "rebuffer8903",
  "rebuffer8959",
  "rebuffer8976",
  "rebuffer8981",
  "rebuffer8982",
  "rebuffer8983",
  "rebuffer8984",
  "rebuffer8985",
  "rebuffer9053",
  "remap7198",
  "remap7199",
  "remap7252",
  "remap7390",
  "remap7394",
  "remap7504",
  "remap7507",
  "remap7508",
  "remap7566",
  "remap7602",
  "remap7603",
  "remap7642",
  "remap7643",
  "remap7677",
  "remap7678",
  "remap7679",
  "remap7680",
  "remap7682",
  "remap7705",
  "remap7707",
  "remap7709",
  "remap7711",
  "remap7713",
  "remap7714",
  "remap7715",
  "remap7716",
  "remap7717",
  "remap7719",
  "remap7720",
  "remap7721",
  "remap7722",
  "remap7723",
  "remap7724",
  "remap7725",
  "remap7726",
  "remap7727",
  "remap7728",
  "remap7729",
  "remap7731",
  "remap7736",
  "remap7737",
  "remap7740",
  "remap7742",
  "remap7744",
  "remap7745",
  "remap7748",
  "remap7750",
  "remap7751",
  "remap7752",
  "remap7753",
  "remap7754",
  "remap7755",
  "remap7756",
  "remap7757",
  "remap7758",
  "remap7759",
  "remap7760",
  "remap7761",
  "remap7762",
  "remap7763",
  "remap7764",
  "remap8109",
  "remap8110",
  "remap8144",
  "remap8145",
  "remap8165",
  "remap8166",
  "remap8322",
  "remap8323",
  "remap8324",
  "remap8325",
  "remap8328",
  "remap8719",
  "remap8720",
  "remap8721",
  "remap8741",
  "remap8744",
  "remap8745",
  "remap8746",
  "remap8754",
  "remap8755",
  "remap8764",
  "remap8765",
  "remap8766",
  "remap8793",
  "remap8794",
  "remap8798",
  "remap8799",
  "remap8800",
  "remap8804",
  "remap8805",
  "remap8826",
  "remap8827",
  "remap8831",
  "remap8841",
  "remap8842",
  "remap8843",
  "remap8844",
  "remap8847",
  "remap8849",
  "remap8850",
  "remap8855",
  "remap8856",
  "remap8857",
  "remap8858",
  "remap8859",
  "remap8860",
  "remap8863",
  "remap8864",
  "remap8867",
  "remap8868",
  "remap8869",
  "remap8870",
  "remap8874",
  "remap8875",
  "remap8876",
  "remap8877",
  "remap8879",
  "remap8880",
  "remap8883",
  "remap8884",
  "remap8885",
  "remap9007",
  "remap9008",
  "remap9018",
  "remap9020",
  "remap9021",
  "remap9022",
  "remap9023",
  "remap9024",
  "remap9027",
  "remap9031",
  "remap9032",
  "remap9033",
  "remap9034",
  "remap9035",
  "remap9037",
  "remap9038",
  "remap9039",
  "remap9077",
  "remap9078",
  "remap9079",
  "remap9081",
  "remap9082",
  "remap9085",
  "remap9086",
  "remap9087",
  "remap9092",
  "remap9093",
  "remap9094",
  "remap9095",
  "remap9096",
  "remap9097",
  "remap9099",
  "remap9100",
  "remap9101",
  "remap9102",
  "remap9103",
  "remap9106",
  "remap9107",
  "remap9108",
  "remap9109",
  "remap9110",
  "remap9111",
  "remap9112",
  "remap9113",
  "remap9114",
  "remap9115",
  "remap9116",
  "remap9117",
  "remap9118",
  "remap9119",
  "remap9120",
  "remap9121",
  "remap9122",
  "replay_wait_q$_SDFFE_PP0P_",
  "replay_list_q$_DFF_P_",
  "replay_need_q\\[0\\]$_DFF_P_",
  "replay_need_q\\[1\\]$_DFF_P_",
  "replay_wait_q$_SDFF_PP0_",
  "s1_way_q\\[0\\]$_DFFE_PP_",
  "s1_way_q\\[1\\]$_DFFE_PP_",
  "s3_tag_drop_q$_SDFF_PP0_",
  "u_mshr.sector_q\\[1\\]\\[0\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[1\\]\\[1\\]$_DFFE_PP_",
  "u_mshr.sector_q\\[1\\]\\[1\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[11\\]\\[4\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[1\\]\\[4\\]$_DFFE_PP_",
  "u_mshr.sector_q\\[2\\]\\[1\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[3\\]\\[0\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[3\\]\\[1\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[1\\]\\[2\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[1\\]\\[0\\]$_DFFE_PP_",
  "u_mshr.slot_q\\[5\\]\\[3\\]$_DFFE_PP_"
]
reason = "Cells of the old cones that drive nothing once the changed registers, outputs and macro pins take their new cones (removed), the registers that the change adds (new clock tree sinks), and the registers of clock leaf 60 that stand far from its buffer, moved to a nearer leaf (clock, so that the skew of the bank stays within its 40 ps share)"
