# SHA-256 of the release 1.0 build (make signoff in a clean checkout of 41fa1c3), written by
# scripts/release_sums.sh; make check-release-base compares a new build with it.
a0f51f63ad569646d0ea446da1eea0c680ce95179c70a44a2267a408f11ea6fd  rmc_bank/synth.v
1e4a39e01bb637bef3548b112134f574d0097c4c5f77f28438b5667d8c05e4d7  rmc_bank/final.v
29e11b8d68c57d77f1acbf78b43f23f81b89565f4851e1e093057855a84e6d01  rmc_bank/final.def
d4d81f30a06ed021aa8077bcd9cf24d6f114f76d62c3fdcfcc272251fbd82d2c  rmc_bank/final.odb
ea35ca34e8a1dd806e33a7f0f7ee62ff4b8c98b576853afc1edbe80279b4ed7a  rmc_bank/final.gds
47b735fa5de6e2704b1326b8e2cea2f8203d8b5d5b20b6530d79d936c19ad661  rmc_bank/abstract/rmc_bank.lef
3e756c11470e5bf30cd3617ad9e086db8ad9e76cec03452c609d57ccca53d1a8  rmc_bank/abstract/rmc_bank_SS.lib
0b896e6afe9d0bfba7a6792b2b57ba7518f2b55eb2e6b1e164b971565096f123  rmc_bank/abstract/rmc_bank_TT.lib
2357db5f3881fcf362dc602d5f0fd7061da735d18e3ca1096afbd9a5597a492c  rmc_bank/abstract/rmc_bank_FF.lib
6d00d95bdee5f8b74349cc58084cde44bee53716624c4ee6f34dce68ed97741b  rmc_top/synth.v
67d112bf0667337b90e206304b57d3846ca27063ed6be2b8f80b01ec36c5e8d1  rmc_top/final.def
863834dfa74eb4cafc055aee44143708ebed129d7f078ab61fcb6e5155329086  rmc_top/final.odb
5883342dcf0c2248f784efa90fc8362b4807e7e117d9434a700cac5223ab246a  rmc_top/final.v
934740bf9d80e3462c34cb0086e59f794507c228524422d81e8839c7d35529b8  rmc_top/final.spef
319bd350f4d9e05db49fe3e134d529550ecede8e05ee009ee3dcdc62501ba01a  rmc_top/final.gds
