# Release 1.4's final DEF of each block (commit 85ab311), md5
douala_peq        56b61eaf792b1509f931daede0a95971
douala_peq_2lane  51c339b2de01105725f4d47cbfa41e35
