# Written by eco/frozen.py from the ECO's report (5_eco_function.txt); do not edit
[frozen]
start = "build/flow/brodnica_alc/results/ihp-sg13g2/brodnica_alc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the old cones of the changed registers, which the ECO sweeps once their registers take the new cones"
except = [
  "u_adapt/_33528_",
  "u_adapt/_33529_",
  "u_adapt/_33530_",
  "u_adapt/_33531_",
  "u_adapt/_33532_",
  "u_adapt/_33533_",
  "u_adapt/_33534_",
  "u_adapt/_33535_",
  "u_adapt/_33536_",
  "u_adapt/_33537_",
  "u_adapt/_33538_",
  "u_adapt/_33539_",
  "u_adapt/_33540_",
  "u_adapt/_33541_",
  "u_adapt/_33542_",
  "u_adapt/_33543_",
  "u_adapt/_33544_",
  "u_adapt/_33547_",
  "u_adapt/_33549_",
  "u_adapt/_33552_",
  "u_adapt/_33554_",
  "u_adapt/_33558_",
  "u_adapt/_33559_",
  "u_adapt/_33560_",
  "u_adapt/_33561_",
  "u_adapt/_33563_",
  "u_adapt/_33564_",
  "u_adapt/_33565_",
  "u_adapt/_33566_",
  "u_adapt/_33568_",
  "u_adapt/_33569_",
  "u_adapt/_33570_",
  "u_adapt/_33571_",
  "u_adapt/_33574_",
  "u_adapt/_33575_",
  "u_adapt/_33576_",
  "u_adapt/_33577_",
  "u_adapt/_33579_",
  "u_adapt/_33580_",
  "u_adapt/_33581_",
  "u_adapt/_33582_",
  "u_adapt/_33583_",
  "u_adapt/_33585_",
  "u_adapt/_33586_",
  "u_adapt/_33587_",
  "u_adapt/_33588_",
  "u_adapt/_33590_",
  "u_adapt/_33591_",
  "u_adapt/_33592_",
  "u_adapt/_33593_",
  "u_adapt/_33595_",
  "u_adapt/_33596_",
  "u_adapt/_33597_",
  "u_adapt/_33598_",
  "u_adapt/_33600_",
  "u_adapt/_33601_",
  "u_adapt/_33602_",
  "u_adapt/_33603_",
  "u_adapt/_33604_",
  "u_adapt/_33606_",
  "u_adapt/_33607_",
  "u_adapt/_33608_",
  "u_adapt/_33609_",
  "u_adapt/_33611_",
  "u_adapt/_33612_",
  "u_adapt/_33613_",
  "u_adapt/_33614_",
  "u_adapt/_33616_",
  "u_adapt/_33617_",
  "u_adapt/_33618_",
  "u_adapt/_33619_",
  "u_adapt/_33621_",
  "u_adapt/_33622_",
  "u_adapt/_33623_",
  "u_adapt/_33624_",
  "u_adapt/_33626_",
  "u_adapt/_33627_",
  "u_adapt/_33628_",
  "u_adapt/_33630_",
  "u_adapt/_33631_",
  "u_adapt/_33632_",
  "u_adapt/_33636_",
  "u_adapt/_33637_",
  "u_adapt/_33638_",
  "u_adapt/_33639_",
  "u_adapt/_33640_",
  "u_adapt/_33641_",
  "u_adapt/_33642_",
  "u_adapt/_33643_",
  "u_adapt/_33645_",
  "u_adapt/_33646_",
  "u_adapt/_33647_",
  "u_adapt/_33648_",
  "u_adapt/_33649_",
  "u_adapt/_33650_",
  "u_adapt/_33651_",
  "u_adapt/_33652_",
  "u_adapt/_33653_",
  "u_adapt/_33654_",
  "u_adapt/_33655_",
  "u_adapt/_33656_",
  "u_adapt/_33657_",
  "u_adapt/_33658_",
  "u_adapt/_33659_",
  "u_adapt/_33660_",
  "u_adapt/_33661_",
  "u_adapt/_33662_",
  "u_adapt/_33663_",
  "u_adapt/_33664_",
  "u_adapt/_33665_",
  "u_adapt/_33666_",
  "u_adapt/_33670_",
  "u_adapt/_33671_",
  "u_adapt/_33672_",
  "u_adapt/_33673_",
  "u_adapt/_33674_",
  "u_adapt/_33675_",
  "u_adapt/_33677_",
  "u_adapt/_33678_",
  "u_adapt/_33679_",
  "u_adapt/_33680_",
  "u_adapt/_33681_",
  "u_adapt/_33682_",
  "u_adapt/_33683_",
  "u_adapt/_33684_",
  "u_adapt/_33685_",
  "u_adapt/_33686_",
  "u_adapt/_33687_",
  "u_adapt/_33688_",
  "u_adapt/_33689_",
  "u_adapt/_33690_",
  "u_adapt/_33691_",
  "u_adapt/_33692_",
  "u_adapt/_33693_",
  "u_adapt/_33694_",
  "u_adapt/_33695_",
  "u_adapt/_33696_",
  "u_adapt/_33697_",
  "u_adapt/_33698_",
  "u_adapt/_33700_",
  "u_adapt/_33701_",
  "u_adapt/_33703_",
  "u_adapt/_33704_",
  "u_adapt/_33705_",
  "u_adapt/_33706_",
  "u_adapt/_33708_",
  "u_adapt/_33709_",
  "u_adapt/_33710_",
  "u_adapt/_33711_",
  "u_adapt/_33712_",
  "u_adapt/_33713_",
  "u_adapt/_33714_",
  "u_adapt/_33715_",
  "u_adapt/_33716_",
  "u_adapt/_33717_",
  "u_adapt/_33718_",
  "u_adapt/_33719_",
  "u_adapt/_33720_",
  "u_adapt/_33721_",
  "u_adapt/_33722_",
  "u_adapt/_33723_",
  "u_adapt/_33724_",
  "u_adapt/_33725_",
  "u_adapt/_33726_",
  "u_adapt/_33727_",
  "u_adapt/_33728_",
  "u_adapt/_33729_",
  "u_adapt/_33730_",
  "u_adapt/_33731_",
  "u_adapt/_33732_",
  "u_adapt/_33733_",
  "u_adapt/_33734_",
  "u_adapt/_34242_",
  "u_adapt/_34243_",
  "u_adapt/_34244_",
  "u_adapt/_34245_",
  "u_adapt/_34246_",
  "u_adapt/_34247_",
  "u_adapt/_34248_",
  "u_adapt/_34249_",
  "u_adapt/_34250_",
  "u_adapt/_34251_",
  "u_adapt/_34252_",
  "u_adapt/_34253_",
  "u_adapt/_34254_",
  "u_adapt/_34255_",
  "u_adapt/_34860_",
  "u_adapt/_34861_",
  "u_adapt/_34862_",
  "u_adapt/_34863_",
  "u_adapt/_34864_",
  "u_adapt/_34865_",
  "u_adapt/_34866_",
  "u_adapt/_34867_",
  "u_adapt/_34868_",
  "u_adapt/_34869_",
  "u_adapt/_34973_",
  "u_adapt/_34974_",
  "u_adapt/_34975_",
  "u_adapt/_34976_",
  "u_adapt/_34977_",
  "u_adapt/_34978_",
  "u_adapt/_34979_",
  "u_adapt/_34980_",
  "u_adapt/_34981_",
  "u_adapt/_34982_",
  "u_adapt/_34983_",
  "u_adapt/_34984_",
  "u_adapt/_34985_",
  "u_adapt/_34986_",
  "u_adapt/_34987_",
  "u_adapt/_34988_",
  "u_adapt/_34989_",
  "u_adapt/_34990_",
  "u_adapt/_34991_",
  "u_adapt/_34992_",
  "u_adapt/_34993_",
  "u_adapt/_34994_",
  "u_adapt/_34995_",
  "u_adapt/_34996_",
  "u_adapt/_34997_",
  "u_adapt/_34998_",
  "u_adapt/_34999_",
  "u_adapt/fanout1351",
  "u_adapt/fanout1352",
  "u_adapt/fanout1353",
  "u_adapt/fanout1354",
  "u_adapt/fanout1401",
  "u_adapt/fanout1402",
  "u_adapt/fanout1403",
  "u_adapt/fanout1404",
  "u_adapt/fanout1405",
  "u_adapt/fanout1406",
  "u_adapt/fanout1407",
  "u_adapt/fanout1408",
  "u_adapt/fanout1409",
  "u_adapt/fanout1410",
  "u_adapt/fanout1458",
  "u_adapt/fanout1459",
  "u_adapt/fanout1607",
  "u_adapt/fanout1608",
  "u_adapt/fanout1609",
  "u_adapt/fanout2188",
  "u_adapt/fanout2189",
  "u_adapt/fanout985",
  "u_adapt/fanout986",
  "u_adapt/wire1411",
]
