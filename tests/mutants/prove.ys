hierarchy -top step
select -assert-none t:$*ff* t:$*latch* t:$sr t:$mem* t:$anyinit
select -assert-min 1 t:$assert
select -assert-min 1 t:$assume

opt -fast
opt_merge -share_all
opt_clean
stat
sat -prove-asserts -set-assumes -verify -show-outputs
