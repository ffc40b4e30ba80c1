f433425befdbfd204622d541ed5b4683  build/toa_chain/final.def
2eec84baccf8cf3d19db017a659be8e1  build/toa_combiner/final.def
44275eff5e74b30bcf7a643a2310d6f0  build/toa_chain_1200/final.def
a64e74c965af4f133f6f63e391888bd0  build/toa_combiner_1200/final.def
