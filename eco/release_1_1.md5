f2a9200e3d5dd94a77955635639a081c  build/bank/whelk_bank_final.def
46d5e8fabd8f8cf1119522e7fd95ca4b  build/bank/flow/results/asap7/whelk_bank/base/6_final.v
6f1f6148925b74865e2853fcf8347273  build/bank/flow/results/asap7/whelk_bank/base/6_final.odb
f6137787e3802a713cd5c25ab04586f7  build/top/whelk_l1d_final.def
32e4798ad7ba6f7e4d30534270214c0e  build/top/flow/results/asap7/whelk_l1d/base/6_final.v
b73de7e6fd54719a5efec689fb76bf64  build/top/flow/results/asap7/whelk_l1d/base/6_final.odb
