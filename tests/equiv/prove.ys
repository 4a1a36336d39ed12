hierarchy -top step
select -assert-none t:$*ff* t:$*latch* t:$sr t:$mem* t:$anyinit
select -assert-min 1 t:$assert

opt -fast
opt_merge -share_all
opt_clean
stat
sat -prove-asserts -verify -show-outputs
