module rde_link_arbiter(clk_core, run, out_valid, out_target, next_valid, next_target, taken, grant);
  input clk_core;
  input run;
  input [5:0] out_valid;
  input [17:0] out_target;
  input [5:0] next_valid;
  input [17:0] next_target;
  input [5:0] taken;
  output [5:0] grant;
  wire _001_;
  wire _002_;
  wire _003_;
  wire _004_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire _010_;
  wire _011_;
  wire _012_;
  wire _013_;
  wire _014_;
  wire _015_;
  wire _016_;
  wire _017_;
  wire _018_;
  wire _019_;
  wire _020_;
  wire _021_;
  wire _022_;
  wire _023_;
  wire _024_;
  wire _025_;
  wire _026_;
  wire _027_;
  wire _028_;
  wire _029_;
  wire _030_;
  wire _031_;
  wire _032_;
  wire _033_;
  wire _034_;
  wire _035_;
  wire _036_;
  wire _037_;
  wire _038_;
  wire _039_;
  wire _040_;
  wire _041_;
  wire _042_;
  wire _043_;
  wire _044_;
  wire _045_;
  wire _046_;
  wire _047_;
  wire _048_;
  wire _049_;
  wire _050_;
  wire _051_;
  wire _052_;
  wire _053_;
  wire _054_;
  wire _055_;
  wire _056_;
  wire _057_;
  wire _058_;
  wire _059_;
  wire _060_;
  wire _061_;
  wire _062_;
  wire _063_;
  wire _064_;
  wire _065_;
  wire _066_;
  wire _067_;
  wire _068_;
  wire _069_;
  wire _070_;
  wire _071_;
  wire _072_;
  wire _073_;
  wire _074_;
  wire _075_;
  wire _076_;
  wire _077_;
  wire _078_;
  wire _079_;
  wire _080_;
  wire _081_;
  wire _082_;
  wire _083_;
  wire _084_;
  wire _085_;
  wire _086_;
  DFFHQNx1_ASAP7_75t_R \grant[0]$_SDFF_PP0_  (
    .QN(_001_),
    .CLK(clk_core),
    .D(_063_)
  );
  DFFHQNx1_ASAP7_75t_R \grant[1]$_SDFF_PP0_  (
    .QN(_002_),
    .CLK(clk_core),
    .D(_073_)
  );
  DFFHQNx1_ASAP7_75t_R \grant[2]$_SDFF_PP0_  (
    .QN(_003_),
    .CLK(clk_core),
    .D(_079_)
  );
  DFFHQNx1_ASAP7_75t_R \grant[3]$_SDFF_PP0_  (
    .QN(_004_),
    .CLK(clk_core),
    .D(_082_)
  );
  DFFHQNx1_ASAP7_75t_R \grant[4]$_SDFF_PP0_  (
    .QN(_005_),
    .CLK(clk_core),
    .D(_084_)
  );
  DFFHQNx1_ASAP7_75t_R \grant[5]$_SDFF_PP0_  (
    .QN(_006_),
    .CLK(clk_core),
    .D(_086_)
  );
  INVxp33_ASAP7_75t_R _087_ (
    .Y(grant[0]),
    .A(_001_)
  );
  INVxp33_ASAP7_75t_R _088_ (
    .Y(grant[1]),
    .A(_002_)
  );
  INVxp33_ASAP7_75t_R _089_ (
    .Y(grant[2]),
    .A(_003_)
  );
  INVxp33_ASAP7_75t_R _090_ (
    .Y(grant[3]),
    .A(_004_)
  );
  INVxp33_ASAP7_75t_R _091_ (
    .Y(grant[4]),
    .A(_005_)
  );
  INVxp33_ASAP7_75t_R _092_ (
    .Y(grant[5]),
    .A(_006_)
  );
  INVxp33_ASAP7_75t_R _093_ (
    .Y(_007_),
    .A(taken[4])
  );
  NAND2xp33_ASAP7_75t_L _094_ (
    .Y(_008_),
    .A(out_valid[4]),
    .B(_007_)
  );
  INVxp33_ASAP7_75t_R _095_ (
    .Y(_009_),
    .A(next_valid[4])
  );
  NOR4xp25_ASAP7_75t_R _096_ (
    .Y(_010_),
    .A(next_target[14]),
    .B(next_target[12]),
    .C(next_target[13]),
    .D(_009_)
  );
  NOR4xp25_ASAP7_75t_R _097_ (
    .Y(_011_),
    .A(out_target[12]),
    .B(out_target[13]),
    .C(out_target[14]),
    .D(_008_)
  );
  AOI21xp33_ASAP7_75t_R _098_ (
    .Y(_012_),
    .A1(_008_),
    .A2(_010_),
    .B(_011_)
  );
  INVxp33_ASAP7_75t_R _099_ (
    .Y(_013_),
    .A(taken[5])
  );
  NOR2xp33_ASAP7_75t_R _100_ (
    .Y(_014_),
    .A(out_valid[5]),
    .B(_013_)
  );
  INVxp33_ASAP7_75t_R _101_ (
    .Y(_015_),
    .A(next_valid[5])
  );
  NOR4xp25_ASAP7_75t_R _102_ (
    .Y(_016_),
    .A(next_target[17]),
    .B(next_target[15]),
    .C(next_target[16]),
    .D(_015_)
  );
  NOR4xp25_ASAP7_75t_R _103_ (
    .Y(_017_),
    .A(out_target[15]),
    .B(out_target[16]),
    .C(out_target[17]),
    .D(_014_)
  );
  AOI21xp33_ASAP7_75t_R _104_ (
    .Y(_018_),
    .A1(_014_),
    .A2(_016_),
    .B(_017_)
  );
  INVxp33_ASAP7_75t_R _105_ (
    .Y(_019_),
    .A(taken[2])
  );
  NAND2xp33_ASAP7_75t_R _106_ (
    .Y(_020_),
    .A(out_valid[2]),
    .B(_019_)
  );
  INVxp33_ASAP7_75t_R _107_ (
    .Y(_021_),
    .A(next_valid[2])
  );
  NOR4xp25_ASAP7_75t_R _108_ (
    .Y(_022_),
    .A(next_target[8]),
    .B(next_target[6]),
    .C(next_target[7]),
    .D(_021_)
  );
  NOR4xp25_ASAP7_75t_R _109_ (
    .Y(_023_),
    .A(out_target[6]),
    .B(out_target[7]),
    .C(out_target[8]),
    .D(_020_)
  );
  AOI21xp33_ASAP7_75t_R _110_ (
    .Y(_024_),
    .A1(_020_),
    .A2(_022_),
    .B(_023_)
  );
  INVxp33_ASAP7_75t_R _111_ (
    .Y(_025_),
    .A(taken[0])
  );
  NAND2xp33_ASAP7_75t_L _112_ (
    .Y(_026_),
    .A(out_valid[0]),
    .B(_025_)
  );
  INVxp33_ASAP7_75t_R _113_ (
    .Y(_027_),
    .A(next_valid[0])
  );
  NOR4xp25_ASAP7_75t_R _114_ (
    .Y(_028_),
    .A(next_target[2]),
    .B(next_target[0]),
    .C(next_target[1]),
    .D(_027_)
  );
  NOR4xp25_ASAP7_75t_R _115_ (
    .Y(_029_),
    .A(out_target[0]),
    .B(out_target[1]),
    .C(out_target[2]),
    .D(_026_)
  );
  AOI21xp33_ASAP7_75t_R _116_ (
    .Y(_030_),
    .A1(_026_),
    .A2(_028_),
    .B(_029_)
  );
  INVxp33_ASAP7_75t_R _117_ (
    .Y(_031_),
    .A(taken[1])
  );
  NAND2xp33_ASAP7_75t_L _118_ (
    .Y(_032_),
    .A(out_valid[1]),
    .B(_031_)
  );
  INVxp33_ASAP7_75t_R _119_ (
    .Y(_033_),
    .A(next_valid[1])
  );
  NOR4xp25_ASAP7_75t_R _120_ (
    .Y(_034_),
    .A(next_target[5]),
    .B(next_target[3]),
    .C(next_target[4]),
    .D(_033_)
  );
  NOR4xp25_ASAP7_75t_R _121_ (
    .Y(_035_),
    .A(out_target[3]),
    .B(out_target[4]),
    .C(out_target[5]),
    .D(_032_)
  );
  AOI21xp33_ASAP7_75t_R _122_ (
    .Y(_036_),
    .A1(_032_),
    .A2(_034_),
    .B(_035_)
  );
  AND4x1_ASAP7_75t_R _123_ (
    .Y(_037_),
    .A(run),
    .B(_024_),
    .C(_030_),
    .D(_036_)
  );
  NOR2xp33_ASAP7_75t_R _124_ (
    .Y(_038_),
    .A(grant[0]),
    .B(grant[1])
  );
  NOR2xp33_ASAP7_75t_R _125_ (
    .Y(_039_),
    .A(_038_),
    .B(_024_)
  );
  NAND2xp33_ASAP7_75t_R _126_ (
    .Y(_040_),
    .A(run),
    .B(_006_)
  );
  NAND2xp33_ASAP7_75t_L _127_ (
    .Y(_041_),
    .A(_002_),
    .B(_003_)
  );
  NOR2xp33_ASAP7_75t_R _128_ (
    .Y(_042_),
    .A(_041_),
    .B(grant[0])
  );
  NOR3xp33_ASAP7_75t_R _129_ (
    .Y(_043_),
    .A(_039_),
    .B(_040_),
    .C(_042_)
  );
  AOI21xp33_ASAP7_75t_R _130_ (
    .Y(_044_),
    .A1(_012_),
    .A2(_037_),
    .B(_043_)
  );
  NOR2xp33_ASAP7_75t_R _131_ (
    .Y(_045_),
    .A(_018_),
    .B(_044_)
  );
  NOR2xp33_ASAP7_75t_R _132_ (
    .Y(_046_),
    .A(_001_),
    .B(_036_)
  );
  NOR2xp33_ASAP7_75t_R _133_ (
    .Y(_047_),
    .A(_046_),
    .B(grant[4])
  );
  INVxp33_ASAP7_75t_R _134_ (
    .Y(_048_),
    .A(taken[3])
  );
  NAND2xp33_ASAP7_75t_R _135_ (
    .Y(_049_),
    .A(out_valid[3]),
    .B(_048_)
  );
  INVxp33_ASAP7_75t_R _136_ (
    .Y(_050_),
    .A(next_valid[3])
  );
  NOR4xp25_ASAP7_75t_R _137_ (
    .Y(_051_),
    .A(next_target[11]),
    .B(next_target[9]),
    .C(next_target[10]),
    .D(_050_)
  );
  NOR4xp25_ASAP7_75t_R _138_ (
    .Y(_052_),
    .A(out_target[9]),
    .B(out_target[10]),
    .C(out_target[11]),
    .D(_049_)
  );
  AOI21xp33_ASAP7_75t_R _139_ (
    .Y(_053_),
    .A1(_049_),
    .A2(_051_),
    .B(_052_)
  );
  NOR2xp33_ASAP7_75t_L _140_ (
    .Y(_054_),
    .A(_053_),
    .B(_042_)
  );
  AOI211xp5_ASAP7_75t_R _141_ (
    .Y(_055_),
    .A1(_042_),
    .A2(_004_),
    .B(_040_),
    .C(_054_)
  );
  NAND2xp33_ASAP7_75t_R _142_ (
    .Y(_056_),
    .A(_047_),
    .B(_055_)
  );
  INVxp33_ASAP7_75t_L _143_ (
    .Y(_057_),
    .A(_046_)
  );
  AOI22xp33_ASAP7_75t_R _144_ (
    .Y(_058_),
    .A1(_004_),
    .A2(_042_),
    .B1(_012_),
    .B2(_057_)
  );
  INVxp33_ASAP7_75t_L _145_ (
    .Y(_059_),
    .A(_053_)
  );
  AOI31xp33_ASAP7_75t_R _146_ (
    .Y(_060_),
    .A1(_042_),
    .A2(_005_),
    .A3(_004_),
    .B(_018_)
  );
  INVxp33_ASAP7_75t_R _147_ (
    .Y(_061_),
    .A(_030_)
  );
  NAND2xp33_ASAP7_75t_L _148_ (
    .Y(_062_),
    .A(run),
    .B(_061_)
  );
  NOR5xp2_ASAP7_75t_R _149_ (
    .Y(_063_),
    .A(_058_),
    .B(_054_),
    .C(_060_),
    .D(_039_),
    .E(_062_)
  );
  INVxp33_ASAP7_75t_R _150_ (
    .Y(_064_),
    .A(_036_)
  );
  OAI211xp5_ASAP7_75t_R _151_ (
    .Y(_065_),
    .A1(_002_),
    .A2(_024_),
    .B(run),
    .C(_064_)
  );
  NOR2xp33_ASAP7_75t_R _152_ (
    .Y(_066_),
    .A(_005_),
    .B(_018_)
  );
  OR3x1_ASAP7_75t_R _153_ (
    .Y(_067_),
    .A(grant[2]),
    .B(grant[3]),
    .C(_066_)
  );
  NAND2xp33_ASAP7_75t_L _154_ (
    .Y(_068_),
    .A(_018_),
    .B(_012_)
  );
  OAI21xp33_ASAP7_75t_R _155_ (
    .Y(_069_),
    .A1(_067_),
    .A2(grant[1]),
    .B(_068_)
  );
  NAND3xp33_ASAP7_75t_R _156_ (
    .Y(_070_),
    .A(_004_),
    .B(_005_),
    .C(_006_)
  );
  NOR3xp33_ASAP7_75t_R _157_ (
    .Y(_071_),
    .A(_041_),
    .B(_070_),
    .C(_038_)
  );
  AOI21xp33_ASAP7_75t_R _158_ (
    .Y(_072_),
    .A1(_030_),
    .A2(_069_),
    .B(_071_)
  );
  AOI211xp5_ASAP7_75t_R _159_ (
    .Y(_073_),
    .A1(_059_),
    .A2(_041_),
    .B(_065_),
    .C(_072_)
  );
  OR4x1_ASAP7_75t_R _160_ (
    .Y(_074_),
    .A(_038_),
    .B(_046_),
    .C(grant[2]),
    .D(_070_)
  );
  NAND2xp33_ASAP7_75t_L _161_ (
    .Y(_075_),
    .A(_036_),
    .B(_030_)
  );
  INVxp33_ASAP7_75t_R _162_ (
    .Y(_076_),
    .A(_040_)
  );
  AOI21xp33_ASAP7_75t_R _163_ (
    .Y(_077_),
    .A1(grant[2]),
    .A2(_059_),
    .B(_024_)
  );
  NAND2xp33_ASAP7_75t_R _164_ (
    .Y(_078_),
    .A(_077_),
    .B(run)
  );
  AOI221xp5_ASAP7_75t_R _165_ (
    .Y(_079_),
    .A1(_074_),
    .A2(_075_),
    .B1(_067_),
    .B2(_068_),
    .C(_078_)
  );
  OAI21xp33_ASAP7_75t_R _166_ (
    .Y(_080_),
    .A1(_066_),
    .A2(grant[3]),
    .B(_068_)
  );
  AOI32xp33_ASAP7_75t_R _167_ (
    .Y(_081_),
    .A1(_043_),
    .A2(_047_),
    .A3(_004_),
    .B1(_080_),
    .B2(_037_)
  );
  NOR2xp33_ASAP7_75t_R _168_ (
    .Y(_082_),
    .A(_081_),
    .B(_053_)
  );
  OAI211xp5_ASAP7_75t_L _169_ (
    .Y(_083_),
    .A1(_005_),
    .A2(_018_),
    .B(_053_),
    .C(_037_)
  );
  AOI211xp5_ASAP7_75t_R _170_ (
    .Y(_084_),
    .A1(_083_),
    .A2(_056_),
    .B(_012_),
    .C(_039_)
  );
  AOI32xp33_ASAP7_75t_R _171_ (
    .Y(_085_),
    .A1(_076_),
    .A2(_042_),
    .A3(_060_),
    .B1(_053_),
    .B2(_045_)
  );
  NOR2xp33_ASAP7_75t_L _172_ (
    .Y(_086_),
    .A(_085_),
    .B(_058_)
  );
endmodule
